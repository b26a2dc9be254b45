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
odb   = "build/dirchk_top/results/asap7/dirchk_top/swap/6_final.odb"
gds   = "build/dirchk_top/results/asap7/dirchk_top/swap/6_final.gds"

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

# The tester holds the link and AHB inputs for 1 ns after the scan_clk edge,
# since the partitions' link-domain registers and the fab_clk registers take
# scan_clk late.
[[timing.port]]
name      = ["lnk*_m2s_*", "lnk*_s2m_*", "ahb_hsel", "ahb_haddr*", "ahb_htrans*", "ahb_hwrite",
             "ahb_hsize*", "ahb_hburst*", "ahb_hprot*", "ahb_hmastlock", "ahb_hready", "ahb_hwdata*"]
modes     = ["shift"]
input_ns  = [1.000, 3.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# The tester does not strobe the verdict and AHB outputs while shifting.
[[timing.port]]
name      = ["vrd_*", "ahb_hrdata*", "ahb_hreadyout", "ahb_hresp"]
modes     = ["shift"]
output_ns = [1.000, 3.500]
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.020, 3.500]
output_ns = [-0.020, 3.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- crossings
# core_clk and fab_clk are related, and the links cross inside the
# partitions, so only the resets cross at this level. Shift mode is not
# searched, since it only shifts the chains.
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
scheme = "other"
from   = ["lnk_rst_n*", "core_rst_n"]
to     = ["u_port*.lnk_rst_n", "u_port*.core_rst_n"]
reason = "each partition synchronizes both resets in both of its domains, which its own run checks"

# ---------------------------------------------------------------- structure
# The slave decodes a 4 KB window and answers every burst, protection and
# lock request alike (Interface Specification, section 7).
[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
          "ahb_hburst", "ahb_hprot", "ahb_hmastlock"]
reason = "address bits above the 4 KB window, burst, protection and lock are not decoded"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "only HTRANS[1] tells a transfer (NONSEQ or SEQ) from IDLE and BUSY, which the slave answers alike with a zero-wait OKAY"


# ---------------------------------------------------------------- goals
# Release 1.1 brings the workload's power at least 10 % below release 1.0's
# 148.9 mW (run release-5).
[[goal]]
figure = "power_mw"
max    = 134
