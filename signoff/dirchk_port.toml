# ============================================================================
# dirchk_port.toml         Sign-off configuration of the port partition
# ============================================================================

include = "signoff/dirchk_port.limits.toml"
design  = "designs/dirchk_port.json"

[files]
synth = "build/dirchk_port/results/asap7/dirchk_port/base/1_2_yosys.v"
odb   = "build/dirchk_port/results/asap7/dirchk_port/base/6_final.odb"
gds   = "build/dirchk_port/results/asap7/dirchk_port/base/6_final.gds"

# ---------------------------------------------------------------- port budgets
# Derived from the top's budgets in the design specification: link inputs
# keep 430 ps, the head event leaves from flops with 800 ps of output delay,
# and evt_pop arrives at 700 ps.
[[timing.port]]
name     = "m2s_*"
modes    = ["func"]
input_ns = [0.020, 0.430]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name     = "s2m_*"
modes    = ["func"]
input_ns = [0.020, 0.430]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name     = "evt_pop"
modes    = ["func"]
input_ns = [0.020, 0.700]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name     = "cnt_sel*"
modes    = ["func"]
input_ns = [0.020, 0.500]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.020, 0.500]
driver   = "BUFx2_ASAP7_75t_R"
load_ff  = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [-0.020, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
output_ns = [-0.020, 0.800]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.020, 4.0]
output_ns = [-0.020, 4.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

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
