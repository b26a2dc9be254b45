# ============================================================================
# post_cts.tcl             Port budgets on the built tree, then repair
# ============================================================================

# The SDC counts port budgets from the mean clock arrival at the registers,
# which exists only once the tree is built, so it is read again here before
# timing repair. ORFS has unset SDC_FILE by now, so FLOW_SDC_FILE names it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

# The first level of each clock gate's tree lands at the gates' common
# centre, and nine such buffers within 3 um of each other left a knot that
# the detailed router could not clear. Padding spreads them before the last
# legalization.
set_placement_padding -masters $::env(CTS_BUF_LIST) -left 4 -right 4
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

# ---------------------------------------------------------------- tree figures
# Insertion and skew of each functional tree at the slow corner, for a look
# against CTS_TARGETS, which lists each clock with its limits in ps.
set clocks {}
foreach {clock insertion skew} $::env(CTS_TARGETS) {
  utl::info FLW 941 "$clock: insertion limit $insertion ps, skew limit $skew ps"
  lappend clocks $clock
}
report_clock_latency -clocks [get_clocks $clocks] -scenes slow

# report_clock_skew fails on -clocks in this OpenSTA, so it reports them all.
report_clock_skew -setup -scenes slow
