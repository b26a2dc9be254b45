# ============================================================================
# dirchk_top.toml          Sign-off configuration of the top level
# ============================================================================

include  = "signoff/dirchk_top.limits.toml"
design   = "design.json"
patience = 4

# fab_clk is core_clk divided by two in the PLL, with aligned rising edges.
related_clocks = [["core_clk", "fab_clk"]]

[files]
synth = "build/dirchk_top/results/asap7/dirchk_top/base/1_2_yosys.v"
odb   = "build/dirchk_top/results/asap7/dirchk_top/base/6_final.odb"
gds   = "build/dirchk_top/results/asap7/dirchk_top/base/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/dirchk_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dirchk_top.shift.sdc"]

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "dirchk_port"
lef  = "build/dirchk_port/results/asap7/dirchk_port/base/dirchk_port.lef"
gds  = "build/dirchk_port/results/asap7/dirchk_port/base/6_final.gds"
lib  = { slow = "build/dirchk_port/views/dirchk_port_slow.lib", typical = "build/dirchk_port/views/dirchk_port_typ.lib", fast = "build/dirchk_port/views/dirchk_port_fast.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched by placement after synthesis"
