#!/usr/bin/env bash
# ============================================================================
# drt_retry.sh             Flow run attempts until no pin lacks access
# ============================================================================

# Called as "drt_retry.sh ATTEMPTS PINS RESULT LOG_DIR STEM -- COMMAND...",
# where COMMAND is the flow's make command line for one run of a script that
# ends in the detailed router and that rips up the nets of the pins listed
# in the file PINS before it routes. Attempt N runs COMMAND with
# RUN_LOG_NAME_STEM=STEM_N, so that its log is LOG_DIR/STEM_N.log.
#
# The detailed router in an ECO can stop with DRT-1231 (a pin without an
# access point) on a pin whose net the ECO did not touch. The pin is then
# added to PINS and the next attempt runs afresh, in a session of its own,
# from the same input: a rerun in the stopped session started from the
# stopped router's state (run release-7's top, 8,129 violations after its
# first round), one in a session of its own from the database (trial rt-2,
# 685). PINS is not emptied here: the caller starts it, so that every later
# route of the same stage rips up the listed nets too.
#
# The script fails on any other error, on a pin named twice and after the
# last attempt. An attempt counts only if COMMAND ends with status 0 and has
# written RESULT, which is removed first.
set -euo pipefail

if [[ $# -lt 7 || $6 != -- ]]; then
  echo "drt_retry.sh: usage: drt_retry.sh ATTEMPTS PINS RESULT LOG_DIR STEM -- COMMAND..." >&2
  exit 2
fi
attempts=$1
pins=$2
result=$3
logs=$4
stem=$5
shift 6

[[ -f $pins ]] || { echo "drt_retry.sh: pin file $pins is missing" >&2; exit 2; }
rm -f "$result"

for ((attempt = 1; attempt <= attempts; attempt++)); do
  log=$logs/${stem}_$attempt.log
  status=0
  "$@" RUN_LOG_NAME_STEM="${stem}_$attempt" || status=$?
  if [[ $status -eq 0 && -f $result ]]; then
    echo "drt_retry.sh: attempt $attempt wrote $(basename "$result")"
    exit 0
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*$/\1/p' "$log" 2>/dev/null | head -n 1)
  if [[ -z $pin ]]; then
    echo "drt_retry.sh: attempt $attempt failed (status $status) without DRT-1231; see $log" >&2
    exit 1
  fi
  if grep -qxF -- "$pin" "$pins"; then
    echo "drt_retry.sh: pin $pin has no access point again after its net was ripped up" >&2
    exit 1
  fi
  echo "drt_retry.sh: attempt $attempt stopped with DRT-1231 on $pin; its net is ripped up next"
  printf '%s\n' "$pin" >> "$pins"
done
echo "drt_retry.sh: $attempts attempts ended without a result" >&2
exit 1
