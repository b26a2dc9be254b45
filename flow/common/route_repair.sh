#!/usr/bin/env bash
# ============================================================================
# route_repair.sh          Route repair attempts until no pin lacks access
# ============================================================================

# Called as "route_repair.sh ATTEMPTS RESULTS_DIR LOG_DIR REPORTS_DIR ORFS...",
# where ORFS is the flow's make command line. The routed database is first
# extracted to RESULTS_DIR/5_3_fillcell.spef. Each attempt runs
# route_repair.tcl through drt_retry.sh: a DRT-1231 pin is added to
# REPORTS_DIR/repair_pins.txt, whose nets the next attempt rips up with the
# markers' nets. An attempt counts only if the flow's command ends with
# status 0 and has written RESULTS_DIR/5_4_route_repair.odb.
set -euo pipefail

attempts=$1
results=$2
logs=$3
reports=$4
shift 4

repo=$(cd "$(dirname "$0")/../.." && pwd)
pins=$reports/repair_pins.txt
mkdir -p "$reports"
rm -f "$pins"
touch "$pins"
# The slew repair reads the routed database's parasitics, extracted in a
# session of their own because extraction drops the router's patches from
# the loaded database.
"$@" run RUN_SCRIPT="$repo/flow/common/eco_extract.tcl" RUN_LOG_NAME_STEM=5_4_route_extract \
  ECO_ODB="$results/5_3_fillcell.odb" ECO_SPEF="$results/5_3_fillcell.spef"
exec bash "$repo/flow/common/drt_retry.sh" "$attempts" "$pins" "$results/5_4_route_repair.odb" "$logs" \
  5_4_route_repair -- "$@" run RUN_SCRIPT="$repo/flow/common/route_repair.tcl" REPAIR_PINS_FILE="$pins"
