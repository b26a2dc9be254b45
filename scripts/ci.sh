#!/usr/bin/env bash
# ============================================================================
# ci.sh                    Checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
PORT_PLACED=build/dirchk_port/results/asap7/dirchk_port/base/3_place.odb
TOP_SYNTH=build/dirchk_top/results/asap7/dirchk_top/base/1_2_yosys.v
LOGS=build/ci
mkdir -p "$LOGS"
failed=0
passed=0

step() {
  local name=$1
  shift
  if "$@"; then
    echo "CI $name: pass"
    passed=$((passed + 1))
  else
    echo "CI $name: FAIL"
    failed=$((failed + 1))
  fi
}

# ---------------------------------------------------------------- reference model
step reference_model python3 -m pytest -q model

# ---------------------------------------------------------------- hand-off report scripts
step report_scripts python3 -m pytest -q scripts/test_reports.py

# ---------------------------------------------------------------- flow shell steps
step flow_scripts python3 -m pytest -q scripts/test_flow_scripts.py

# ---------------------------------------------------------------- bench and mutants
# The bench and its mutants run beside the flow, six threads against eight.
signoff run signoff/dirchk_top.toml --only lock,design,bench,mutants,coverage -j 6 \
  --out build/signoff/ci_function > "$LOGS/function.log" 2>&1 &
function_job=$!

# ---------------------------------------------------------------- counter-read multicycle
step ahb_hold make check-ahb-hold

# ---------------------------------------------------------------- partition through placement
step port_place make port-place
step port_check make port-check
step port_early signoff run signoff/dirchk_port.toml --early "$PORT_PLACED" -j 8 \
  --out build/signoff/ci_port_early

step port_coverage signoff run signoff/dirchk_port.toml --only coverage -j 4 \
  --out build/signoff/ci_port_coverage

# ---------------------------------------------------------------- top netlist
step top_views make top-port-views PORT_SOURCE=3_place
step top_synth make top-synth
step top_early signoff run signoff/dirchk_top.toml --early "$TOP_SYNTH" -j 8 \
  --out build/signoff/ci_top_early

wait "$function_job"
function_status=$?
cat "$LOGS/function.log"
if [ "$function_status" -eq 0 ]; then
  echo "CI function: pass"
  passed=$((passed + 1))
else
  echo "CI function: FAIL"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
