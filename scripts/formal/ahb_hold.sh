#!/usr/bin/env bash
# ============================================================================
# ahb_hold.sh              Counter-read multicycle proof and its bad case
# ============================================================================
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${FORMAL_WORK:-$root/build/checks/formal}
rm -rf "$work"
mkdir -p "$work/good" "$work/bad"

# ---------------------------------------------------------------- design as built
cp "$here/ahb_hold.sby" "$here/ahb_hold.sv" "$work/good/"
cp "$root/rtl/common/dirchk_pkg.sv" "$root/rtl/top/dirchk_ahb.sv" "$work/good/"
sed -i 's#\.\./\.\./rtl/[a-z]*/##' "$work/good/ahb_hold.sby"
(cd "$work/good" && sby -f ahb_hold.sby) > "$work/good.log" 2>&1
good=$?

# ---------------------------------------------------------------- bad case
# The same slave sampling cnt_value one fab_clk cycle early must fail.
cp "$work/good/ahb_hold.sby" "$work/good/ahb_hold.sv" "$work/good/dirchk_pkg.sv" "$work/bad/"
sed '/DP_COUNT: begin/,/end/ s/if (count_step == 2.d1)$/if (count_step == 2'"'"'d0)/' \
  "$root/rtl/top/dirchk_ahb.sv" > "$work/bad/dirchk_ahb.sv"
if cmp -s "$root/rtl/top/dirchk_ahb.sv" "$work/bad/dirchk_ahb.sv"; then
  echo "ahb_hold: the bad case could not be made"
  exit 1
fi
(cd "$work/bad" && sby -f ahb_hold.sby prove) > "$work/bad.log" 2>&1
bad=$?

grep -h "DONE" "$work/good.log" "$work/bad.log"
status=0
if [ $good -eq 0 ] && grep -q "successful proof by k-induction" "$work/good.log"; then
  echo "CHECK ahb_hold_proof 1 >=1 PASS"
else
  echo "CHECK ahb_hold_proof 0 >=1 FAIL"
  status=1
fi
if [ $bad -ne 0 ] && grep -q "failed assertion" "$work/bad.log"; then
  echo "CHECK ahb_hold_bad_case_fails 1 >=1 PASS"
else
  echo "CHECK ahb_hold_bad_case_fails 0 >=1 FAIL"
  status=1
fi
exit $status
