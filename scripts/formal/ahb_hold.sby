[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
depth 14

[engines]
smtbmc yices

[script]
read_slang dirchk_pkg.sv dirchk_ahb.sv ahb_hold.sv --top dirchk_ahb
prep -top dirchk_ahb

[files]
dirchk_pkg.sv ../../rtl/common/dirchk_pkg.sv
dirchk_ahb.sv ../../rtl/top/dirchk_ahb.sv
ahb_hold.sv
