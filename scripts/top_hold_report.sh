#!/usr/bin/env bash
# ============================================================================
# top_hold_report.sh       Top functional hold without the link inputs
# ============================================================================
# Reads the endpoint slacks that the sign-off command's timing check writes
# for each corner and gives the worst functional hold of the top that does
# not start at a link input. Those inputs stand under a pending row of their
# own, which this figure must not hide.
set -uo pipefail
run=${1:-build/signoff/dirchk_top}
status=0
for corner in SS TT FF; do
  table=$run/timing/func/$corner/sta.tsv
  if [ ! -s "$table" ]; then
    echo "top_hold_report: $table is missing"
    echo "CHECK top_hold_without_links_${corner}_ps - >=0 FAIL"
    status=1
    continue
  fi
  awk -F'\t' -v corner="$corner" '
    $1 == "slack" && $2 == "min" {
      endpoints++
      if ($7 ~ /^lnk[0-9]_(m2s|s2m)_/) { links++; next }
      if (worst == "" || $5 + 0 < worst + 0) { worst = $5; start = $7; end = $6 }
    }
    END {
      if (endpoints == 0 || worst == "") {
        printf "CHECK top_hold_without_links_%s_ps - >=0 FAIL\n", corner
        exit 1
      }
      printf "note: %s, %d hold endpoints, %d from link inputs left out, worst from %s to %s\n",
        corner, endpoints, links, start, end
      result = (worst + 0 >= 0) ? "PASS" : "FAIL"
      printf "CHECK top_hold_without_links_%s_ps %.1f >=0 %s\n", corner, worst * 1000, result
      exit result == "PASS" ? 0 : 1
    }' "$table" || status=1
done
exit $status
