# ============================================================================
# place_resize.tcl         Long nets of the top buffered
# ============================================================================

# The scan, test and reset nets run up to 450 um between the edge pins and
# the partitions. The stock repair leaves them as long single segments that
# the placed estimate times at up to 400 ps a stage, so every net is cut at
# 200 um, just above the 173 um at which the resizer finds buffering pays.
repair_design -max_wire_length 200 -verbose
