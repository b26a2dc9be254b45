#!/usr/bin/env bash
# ============================================================================
# latency.sh               Partition and verdict latency against their limits
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/../.."

work=${LATENCY_WORK:-build/checks/latency}
rtl_root=${LATENCY_RTL_ROOT:-.}
threads=${LATENCY_THREADS:-4}
port_limit=${LATENCY_PORT_LIMIT:-6}
verdict_limit=${LATENCY_VERDICT_LIMIT:-8}
mkdir -p "$work"

fail() {
  echo "CHECK $1 1 <=0 FAIL"
  echo "latency: FAIL (logs in $work)"
  exit 1
}

# ---------------------------------------------------------------- sources
# The RTL list comes from the design description. LATENCY_RTL_ROOT points
# at another copy of the RTL and its design.json.
command -v verilator > /dev/null || fail latency_tools
[ -f "$rtl_root/design.json" ] || fail latency_design
rtl=$(cd "$rtl_root" && python3 -c '
import glob, json, os
design = json.load(open("design.json"))
for pattern in design["files"]:
    found = sorted(glob.glob(pattern))
    if not found:
        raise SystemExit("no file matches " + pattern)
    for name in found:
        print(os.path.abspath(name))
for name in sorted(glob.glob("rtl/macros/*.sv")):
    print(os.path.abspath(name))
') || fail latency_design

# ---------------------------------------------------------------- build
rm -rf "$work/obj"
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module latency_tb --Mdir "$work/obj" -o latency_tb \
  $rtl tb/dirchk_bench_pkg.sv scripts/latency/latency_port_monitor.sv scripts/latency/latency_tb.sv \
  > "$work/build.log" 2>&1 || {
  tail -20 "$work/build.log"
  fail latency_build
}

# ---------------------------------------------------------------- run
"$work/obj/latency_tb" > "$work/run.log" 2>&1 || {
  tail -20 "$work/run.log"
  fail latency_run
}
grep '^LATENCY ' "$work/run.log" | head -20

# ---------------------------------------------------------------- figures
# One fifo_latency line per partition copy (instance, min, max, events,
# unmatched) and one verdict_latency line (min, max, distinct values,
# verdicts, bank results, LATE, OUTSIDE, unmatched, sweeps).
awk -v port_limit="$port_limit" -v verdict_limit="$verdict_limit" '
  function check(name, value, limit, good) {
    printf "CHECK %s %s %s %s\n", name, value, limit, good ? "PASS" : "FAIL"
    if (!good)
      failed = 1
  }
  $1 == "FIGURE" && $2 == "fifo_latency" {
    copies++
    if ($5 > fifo_max)
      fifo_max = $5
    fifo_events += $6
    fifo_unmatched += $7
    if ($6 > 0)
      fifo_active++
  }
  $1 == "FIGURE" && $2 == "verdict_latency" {
    verdict_lines++
    verdict_max = $4
    values = $5
    verdicts = $6
    checked = $7
    late = $8
    outside = $9
    verdict_unmatched = $10
    sweeps = $11
  }
  END {
    check("fifo_latency_cycles", fifo_max, "<=" port_limit, copies == 8 && fifo_max <= port_limit)
    check("fifo_copies_measured", fifo_active + 0, ">=8", fifo_active == 8)
    check("fifo_events", fifo_events + 0, ">=5000", fifo_events >= 5000)
    check("fifo_unmatched", fifo_unmatched + 0, "<=0", copies == 8 && fifo_unmatched == 0)
    check("verdict_latency_cycles", verdict_max + 0, "<=" verdict_limit,
          verdict_lines == 1 && verdict_max <= verdict_limit)
    check("verdict_latency_values", values + 0, "<=1", verdict_lines == 1 && values == 1)
    check("verdict_events", verdicts + 0, ">=5000", verdicts >= 5000)
    check("verdict_bank_results", checked + 0, ">=1000", checked >= 1000)
    check("verdict_late", late + 0, ">=1", late >= 1)
    check("verdict_outside", outside + 0, ">=1", outside >= 1)
    check("verdict_unmatched", verdict_unmatched + 0, "<=0", verdict_lines == 1 && verdict_unmatched == 0)
    check("verdict_sweeps", sweeps + 0, ">=2", sweeps >= 2)
    exit failed
  }
' "$work/run.log" || {
  echo "latency: FAIL (logs in $work)"
  exit 1
}
echo "latency: PASS"
