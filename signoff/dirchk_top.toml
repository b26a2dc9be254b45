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
lef  = "build/dirchk_top/port_views/dirchk_port.lef"
gds  = "build/dirchk_port/results/asap7/dirchk_port/base/6_final.gds"
lib  = { slow = "build/dirchk_top/port_views/dirchk_port_slow.lib", typical = "build/dirchk_top/port_views/dirchk_port_typ.lib", fast = "build/dirchk_top/port_views/dirchk_port_fast.lib" }

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "chains are stitched by placement after synthesis"

# ---------------------------------------------------------------- other ports
# Scan pins are static in functional mode. Inputs keep 250 ps for the wire
# to the partitions' own scan pins, and outputs keep 20 ps outside. Clocks,
# resets and test_mode have the specification's driver; the resets are timed
# by set_max_delay.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.020, 0.250]
output_ns = [-0.020, 0.020]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name   = "*clk*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name     = "*rst_n*"
input_ns = [0.0, 0.0]
driver   = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name   = "test_mode"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.020, 3.500]
output_ns = [-0.020, 3.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- crossings
# core_clk and fab_clk are related, and the links cross inside the
# partitions, so only the resets cross at this level.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.u_sync.stage1"]
modes  = ["func"]
reason = "the core reset reaches only its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["fab_rst_n"]
to     = ["u_fab_reset_sync.u_sync.stage1"]
modes  = ["func"]
reason = "the fabric reset reaches only its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fab_rst_n"]
to     = ["u_core_reset_sync.u_sync.stage1", "u_fab_reset_sync.u_sync.stage1"]
modes  = ["shift"]
reason = "in shift mode both resets reach only their own synchronizers, on scan_clk"

