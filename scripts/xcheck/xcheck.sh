#!/usr/bin/env bash
# ============================================================================
# xcheck.sh                Four-state reset simulation of dirchk_top
# ============================================================================

set -u -o pipefail
cd "$(dirname "$0")/../.."

work=${XCHECK_WORK:-build/checks/xcheck}
mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.vvp "$work/netlist.v"

# design.json lists patterns, which are expanded here for Yosys.
files=$(python3 -c '
import glob, json, sys
found = []
for pattern in json.load(open("design.json"))["files"]:
    matches = sorted(glob.glob(pattern))
    if not matches:
        sys.exit(f"no file matches {pattern}")
    found += [name for name in matches if name not in found]
print(" ".join(found))') || {
  echo "CHECK xprop_build 1 <=0 FAIL"
  exit 1
}
models=$(echo rtl/macros/*.sv)
blackboxes=""
for model in $models; do
  blackboxes="$blackboxes --blackboxed-module $(basename "$model" .sv)"
done

# ---------------------------------------------------------------- RTL build
# Icarus has no concurrent assertions, so the RTL's own are skipped.
iverilog -g2012 -gsupported-assertions -s xcheck_tb -o "$work/rtl.vvp" \
  scripts/xcheck/xcheck_tb.sv $files $models 2> "$work/rtl_build.log" || {
  cat "$work/rtl_build.log"
  echo "CHECK xprop_build 1 <=0 FAIL"
  exit 1
}

# ---------------------------------------------------------------- netlist build
# Generic cells from synth -noabc, the flow's own setting, so that every if
# and case of the RTL stays a mux tree and every flop a plain D flop with its
# enable and synchronous reset in muxes. xcheck_mux makes a mux output unknown
# whenever its select is, so a reset that rests on an unreset register shows
# however the mux inputs happen to lie. The hierarchy is kept because Icarus
# needs more than eight minutes to compile the flat netlist.
yosys -q -l "$work/synth.log" -p "
  read_slang $files $models --top dirchk_top --ignore-assertions --best-effort-hierarchy $blackboxes
  setattr -unset init
  synth -top dirchk_top -noabc
  dfflegalize -cell \$_DFF_P_ x -cell \$_DLATCH_N_ x -cell \$_DLATCH_P_ x
  opt_clean
  chtype -map \$_MUX_ xcheck_mux
  tee -o $work/synth_stat.txt stat
  write_verilog -noattr $work/netlist.v" > /dev/null || {
  tail -20 "$work/synth.log"
  echo "CHECK xprop_netlist_synth 1 <=0 FAIL"
  exit 1
}

iverilog -g2012 -s xcheck_tb -o "$work/netlist.vvp" \
  scripts/xcheck/xcheck_tb.sv scripts/xcheck/xcheck_mux.sv "$work/netlist.v" $models \
  2> "$work/netlist_build.log" || {
  tail -20 "$work/netlist_build.log"
  echo "CHECK xprop_netlist_build 1 <=0 FAIL"
  exit 1
}

# ---------------------------------------------------------------- runs
vvp -n "$work/rtl.vvp" > "$work/rtl.log" 2>&1
vvp -n "$work/rtl.vvp" +noreset > "$work/rtl_noreset.log" 2>&1
vvp -n "$work/netlist.vvp" +prefix=xprop_netlist > "$work/netlist.log" 2>&1
vvp -n "$work/netlist.vvp" +prefix=xprop_netlist +noreset > "$work/netlist_noreset.log" 2>&1

# ---------------------------------------------------------------- summary
# The runs without resets must show unknowns, or the check could not fail.
logs="$work/rtl.log $work/rtl_noreset.log $work/netlist.log $work/netlist_noreset.log"
grep -h '^note: xprop' $logs
grep -h '^CHECK ' $logs
found=$(cat $logs | grep -c '^CHECK .* PASS$')
if [ "$found" -ne 10 ] || grep -q '^CHECK .* FAIL$' $logs; then
  echo "xcheck: FAIL ($found of 10 figures passed, logs in $work)"
  exit 1
fi
echo "xcheck: PASS"
