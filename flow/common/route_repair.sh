#!/usr/bin/env bash
# ============================================================================
# route_repair.sh          Route repair attempts until no pin lacks access
# ============================================================================

# Called as "route_repair.sh ATTEMPTS RESULTS_DIR LOG_DIR REPORTS_DIR ORFS...",
# where ORFS is the flow's make command line. Each attempt runs
# route_repair.tcl. The detailed router in an ECO can stop with DRT-1231 on
# a pin whose net was not touched; the pin is then added to
# REPORTS_DIR/repair_pins.txt, whose nets the next attempt rips up with the
# markers' nets. The script fails on any other error, on a pin named twice
# and after the last attempt. An attempt counts only if the flow's command
# ends with status 0 and has written RESULTS_DIR/5_4_route_repair.odb.
set -euo pipefail

attempts=$1
results=$2
logs=$3
reports=$4
shift 4

repo=$(cd "$(dirname "$0")/../.." && pwd)
pins=$reports/repair_pins.txt
mkdir -p "$reports"
rm -f "$results/5_4_route_repair.odb" "$pins"
touch "$pins"

for ((attempt = 1; attempt <= attempts; attempt++)); do
  stem=5_4_route_repair_$attempt
  status=0
  "$@" run RUN_SCRIPT="$repo/flow/common/route_repair.tcl" RUN_LOG_NAME_STEM=$stem \
    REPAIR_PINS_FILE="$pins" || status=$?
  if [[ $status -eq 0 && -f $results/5_4_route_repair.odb ]]; then
    echo "route_repair.sh: attempt $attempt wrote 5_4_route_repair.odb"
    exit 0
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$logs/$stem.log" | head -n 1)
  if [[ -z $pin ]]; then
    echo "route_repair.sh: attempt $attempt failed (status $status) without DRT-1231; see $logs/$stem.log" >&2
    exit 1
  fi
  if grep -qxF -- "$pin" "$pins"; then
    echo "route_repair.sh: pin $pin has no access point again after its net was ripped up" >&2
    exit 1
  fi
  echo "route_repair.sh: attempt $attempt stopped with DRT-1231 on $pin; its net is ripped up next"
  printf '%s\n' "$pin" >> "$pins"
done
echo "route_repair.sh: $attempts attempts ended without a result" >&2
exit 1
