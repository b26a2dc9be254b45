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

# In shift mode the core-domain outputs are captured by the top's merge
# leaves, which the top aligns to the partition's core-domain registers, and
# these sit 59 to 95 ps before the mean arrival of scan_clk.
[[timing.port]]
name      = ["evt_valid", "evt_data*", "lnk_live", "cnt_data*"]
modes     = ["shift"]
input_ns  = [0.020, 4.0]
output_ns = [0.040, 4.0]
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

# ---------------------------------------------------------------- structure
# The snoop type and both metadata fields (bits 47 to 53) are decoded only
# for M2S records (Interface Specification, section 4.2).
[[allow]]
what   = "unread_input"
names  = ["s2m_rec[47]", "s2m_rec[48]", "s2m_rec[49]", "s2m_rec[50]", "s2m_rec[51]",
          "s2m_rec[52]", "s2m_rec[53]"]
reason = "an S2M record's snoop type and metadata are never read"

# ---------------------------------------------------------------- crossings
# The schemes are those of the Design Specification, section 3.3. The top
# bit of each binary pointer, write and read, is its Gray pointer's, which
# synthesis merges into one register.
[[crossing]]
scheme = "synchroniser"
from   = ["g_counter[*].u_counter.gray", "u_read.rptr_gray", "u_reset.core_hold",
          "u_reset.link_request", "u_reset.write_ack", "u_read.rptr_bin[4]", "u_write.wptr_bin[4]",
          "u_write.wptr_gray"]
reason = "Gray pointers and counters, and level handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_write.g_row[*].row"]
reason = "a FIFO row is read only once the synchronized write pointer shows it written"

[[crossing]]
scheme = "reset"
from   = ["lnk_rst_n"]
to     = ["u_lnk_rst_at_core.u_sync.stage1", "u_lnk_rst_sync.u_sync.stage1"]
modes  = ["func"]
reason = "the link reset reaches only its synchronizers in both domains"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_rst_at_lnk.u_sync.stage1", "u_core_rst_sync.u_sync.stage1"]
modes  = ["func"]
reason = "the core reset reaches only its synchronizers in both domains"

[[crossing]]
scheme = "reset"
from   = ["lnk_rst_n", "core_rst_n"]
to     = ["u_lnk_rst_sync.u_sync.stage1", "u_lnk_rst_at_core.u_sync.stage1",
          "u_core_rst_sync.u_sync.stage1", "u_core_rst_at_lnk.u_sync.stage1"]
modes  = ["shift"]
reason = "in shift mode both resets reach only their synchronizers, all on scan_clk"
