#!/usr/bin/env bash
# ============================================================================
# eco_retry.sh             A top ECO route, run again with every wire ripped
# ============================================================================

# Called as "eco_retry.sh RESULT LOG_DIR STEM -- COMMAND...", where COMMAND
# is the flow's make command line for one run of a top ECO script (eco.tcl
# or eco_touch.tcl) that ends in the detailed router. Attempt N runs COMMAND
# with RUN_LOG_NAME_STEM=STEM_N, so that its log is LOG_DIR/STEM_N.log.
#
# The ECO's detailed router can stop with DRT-1231 (a pin without an access
# point) on a net that the ECO did not touch. Ripping up that one net and
# running again, as flow/common/drt_retry.sh does for the partition, did not
# converge on the top in run defects-1: three attempts stopped on
# u_port0/cnt_data[26], [27] and [28] in turn, each with the nets before it
# ripped up. So a first attempt that stops with DRT-1231 is followed by one
# attempt with ECO_RIP_ALL=1, in which the script destroys every wire and
# the router routes the whole top from its guides (eco_rip.tcl).
#
# The script fails on any other error and when the second attempt fails. An
# attempt counts only if COMMAND ends with status 0 and has written RESULT,
# which is removed first.
set -euo pipefail

if [[ $# -lt 5 || $4 != -- ]]; then
  echo "eco_retry.sh: usage: eco_retry.sh RESULT LOG_DIR STEM -- COMMAND..." >&2
  exit 2
fi
result=$1
logs=$2
stem=$3
shift 4

rm -f "$result"

status=0
"$@" RUN_LOG_NAME_STEM="${stem}_1" || status=$?
if [[ $status -eq 0 && -f $result ]]; then
  echo "eco_retry.sh: attempt 1 wrote $(basename "$result")"
  exit 0
fi
log=$logs/${stem}_1.log
pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log" 2>/dev/null | head -n 1)
if [[ -z $pin ]]; then
  echo "eco_retry.sh: attempt 1 failed (status $status) without DRT-1231; see $log" >&2
  exit 1
fi
echo "eco_retry.sh: attempt 1 stopped with DRT-1231 on $pin; attempt 2 routes every net again"

status=0
rm -f "$result"
"$@" RUN_LOG_NAME_STEM="${stem}_2" ECO_RIP_ALL=1 || status=$?
if [[ $status -eq 0 && -f $result ]]; then
  echo "eco_retry.sh: attempt 2 wrote $(basename "$result")"
  exit 0
fi
echo "eco_retry.sh: attempt 2 failed (status $status) with every wire ripped up; see $logs/${stem}_2.log" >&2
exit 1
