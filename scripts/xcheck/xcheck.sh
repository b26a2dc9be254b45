#!/usr/bin/env bash
# ============================================================================
# xcheck.sh                Four-state reset simulation of dirchk_top
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/../.."

work=${XCHECK_WORK:-build/checks/xcheck}
mkdir -p "$work"

# ---------------------------------------------------------------- build
# Icarus has no concurrent assertions, so the RTL's own are skipped.
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
iverilog -g2012 -gsupported-assertions -s xcheck_tb -o "$work/xcheck.vvp" \
  scripts/xcheck/xcheck_tb.sv $files rtl/macros/*.sv 2> "$work/build.log" || {
  cat "$work/build.log"
  echo "CHECK xprop_build 1 <=0 FAIL"
  exit 1
}

# ---------------------------------------------------------------- runs
vvp -n "$work/xcheck.vvp" > "$work/reset.log" 2>&1
vvp -n "$work/xcheck.vvp" +noreset > "$work/noreset.log" 2>&1

# ---------------------------------------------------------------- summary
# The run without resets must show unknowns, or the check could not fail.
grep '^CHECK ' "$work/reset.log" "$work/noreset.log" | cut -d: -f2-
found=$(grep -c '^CHECK .* PASS$' "$work/reset.log" "$work/noreset.log" | awk -F: '{n += $2} END {print n}')
if [ "$found" -ne 5 ] || grep -q '^CHECK .* FAIL$' "$work/reset.log" "$work/noreset.log"; then
  echo "xcheck: FAIL ($found of 5 figures passed, logs in $work)"
  exit 1
fi
echo "xcheck: PASS"
