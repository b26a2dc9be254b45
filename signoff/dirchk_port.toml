# ============================================================================
# dirchk_port.toml         Sign-off configuration of the port partition
# ============================================================================

include = "signoff/dirchk_port.limits.toml"
design  = "designs/dirchk_port.json"

[files]
synth = "build/dirchk_port/results/asap7/dirchk_port/base/1_2_yosys.v"
odb   = "build/dirchk_port/results/asap7/dirchk_port/base/6_final.odb"
gds   = "build/dirchk_port/results/asap7/dirchk_port/base/6_final.gds"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/dirchk_port.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dirchk_port.shift.sdc"]

# ---------------------------------------------------------------- macros
# The partition is tested where it stands in the top's testbench, whose
# build needs the top's SRAM models.
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched by placement after synthesis"
