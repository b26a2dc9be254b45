#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh            Pattern flush through every scan chain
# ============================================================================

set -u -o pipefail
here=$(cd "$(dirname "$0")" && pwd)

netlists=()
chains=()
models=()
while getopts "t:w:n:c:m:" option; do
  case $option in
    t) top=$OPTARG ;;
    w) work=$OPTARG ;;
    n) netlists+=("$OPTARG") ;;
    c) chains+=("$OPTARG") ;;
    m) models+=("$OPTARG") ;;
    *) echo "CHECK scan_arguments 1 <=0 FAIL"; exit 1 ;;
  esac
done
if [ -z "${top:-}" ] || [ -z "${work:-}" ] || [ ${#netlists[@]} -eq 0 ] || [ ${#chains[@]} -eq 0 ]; then
  echo "CHECK scan_arguments 1 <=0 FAIL"
  exit 1
fi
for file in "${netlists[@]}" "${chains[@]%@*}" "${models[@]}"; do
  if [ ! -f "$file" ]; then
    echo "note: $file is missing"
    echo "CHECK scan_inputs 1 <=0 FAIL"
    exit 1
  fi
done
mkdir -p "$work"

# ---------------------------------------------------------------- cell models
# Functional models of every Vt flavor come from the typical Liberty files.
# Their flops update by nonblocking assignment, so a zero-delay clock tree
# does not race the shifted data.
library=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for flavor in LVT RVT SLVT; do
  for name in AO_${flavor}_TT_nldm_211120.lib.gz INVBUF_${flavor}_TT_nldm_220122.lib.gz \
              OA_${flavor}_TT_nldm_211120.lib.gz SIMPLE_${flavor}_TT_nldm_211120.lib.gz \
              SEQ_${flavor}_TT_nldm_220123.lib; do
    reads="$reads read_liberty -ignore_miss_func $library/asap7sc7p5t_$name;"
  done
done
yosys -q -l "$work/models.log" -p "$reads write_verilog -noattr $work/cells.v" > /dev/null || {
  echo "CHECK scan_models 1 <=0 FAIL"
  exit 1
}

# ---------------------------------------------------------------- bench
# Liberty has no function for the clock gates, so the bench writes their
# models, and empty ones for taps, fillers and decaps.
chain_args=()
for chain in "${chains[@]}"; do
  chain_args+=(--chains "$chain")
done
python3 "$here/scan_bench.py" --top "$top" "${netlists[@]/#/--netlist=}" "${chain_args[@]}" \
  --bench "$work/bench.sv" --models "$work/extra_cells.v" --known "$work/cells.v" || exit 1

# ---------------------------------------------------------------- simulation
iverilog -g2012 -s scan_shift_tb -o "$work/shift.vvp" \
  "$work/bench.sv" "$work/extra_cells.v" "$work/cells.v" "${models[@]}" "${netlists[@]}" 2> "$work/build.log" || {
  tail -20 "$work/build.log"
  echo "CHECK scan_build 1 <=0 FAIL"
  exit 1
}
vvp -n "$work/shift.vvp" > "$work/shift.log" 2>&1

# ---------------------------------------------------------------- summary
grep '^note: ' "$work/shift.log" | head -20
grep '^CHECK ' "$work/shift.log"
if [ "$(grep -c '^CHECK .* PASS$' "$work/shift.log")" -ne 2 ]; then
  echo "scan_shift: FAIL (log in $work/shift.log)"
  exit 1
fi
echo "scan_shift: PASS"
