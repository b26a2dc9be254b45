# ============================================================================
# mean_arrival.tcl         Mean clock arrival that the port budgets count from
# ============================================================================

# Prints, for each clock named in ARRIVAL_CLOCKS, the mean arrival at its
# registers that the constraints' port budgets count from, as the sign-off
# command's constraint library computes it (mean_clock_arrival of the file
# that the level's SDC sources), in one session for one corner:
#
#   ARRIVAL <level> <clock> <SS|TT|FF> <ps>
#
# A clock that reaches no register prints 0, as the library gives it. A
# missing clock, an unreadable SPEF or a value that is not a number ends the
# session with exit 1. It is a report for the Integration Notes, not a check.

suppress_message STA 1212
source [file join [file dirname [info script]] corner_libs.tcl]
read_corner_libs

read_db $::env(CHECK_ODB)
set design [[ord::get_db_block] getName]
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {![file readable $::env(CHECK_SPEF)]} {
  puts stderr "mean_arrival: $::env(CHECK_SPEF) cannot be read"
  exit 1
}
read_spef $::env(CHECK_SPEF)

set failed 0
foreach clock $::env(ARRIVAL_CLOCKS) {
  if {[catch {mean_clock_arrival $clock} value] || ![string is double -strict $value]} {
    puts stderr "mean_arrival: $design $clock: $value"
    set failed 1
    continue
  }
  puts [format "ARRIVAL %s %s %s %.1f" $design $clock $::kit_tag $value]
}
exit $failed
