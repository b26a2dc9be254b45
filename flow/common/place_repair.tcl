# ============================================================================
# place_repair.tcl         Setup repair on the legal placement
# ============================================================================

# ORFS repairs setup on placed cells only after the clock tree. One pass here,
# while cells can still move freely, gives the placed slack that the partition
# is judged on before the tree exists.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Buffers added since the power grid was built need their supply pins joined.
global_connect
