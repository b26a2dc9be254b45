#!/usr/bin/env bash
# ============================================================================
# estimate.sh              Power of one level from a pre-route database
# ============================================================================

set -u -o pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

spef=""
port_power=""
port_views=""
reused=""
threads=4
while getopts "l:o:s:w:p:v:j:a:" option; do
  case $option in
    l) level=$OPTARG ;;
    o) odb=$OPTARG ;;
    s) spef=$OPTARG ;;
    w) work=$OPTARG ;;
    p) port_power=$OPTARG ;;
    v) port_views=$OPTARG ;;
    j) threads=$OPTARG ;;
    a) reused=$OPTARG ;;
    *) echo "power_estimate: unknown option"; exit 1 ;;
  esac
done

fail() {
  echo "power_estimate: $1"
  echo "power_estimate: FAIL"
  exit 1
}

stamp() {
  echo "power_estimate: $1 done after $SECONDS s"
}

[ -n "${level:-}" ] && [ -n "${odb:-}" ] && [ -n "${work:-}" ] || fail "name -l LEVEL -o ODB -w WORK"
case $level in
  dirchk_port)
    scope=power_bench.tb.dut.u_port0
    untraced=
    replaced=rtl/port/
    clocks="--clock core_clk --clock lnk_clk --clock scan_clk"
    ;;
  dirchk_top)
    scope=power_bench.tb.dut
    untraced=power_bench.tb.dut.u_port*
    replaced=rtl/top/
    clocks="--clock core_clk --clock fab_clk"
    for k in 0 1 2 3 4 5 6 7; do
      clocks="$clocks --clock lnk_clk$k"
    done
    clocks="$clocks --clock scan_clk"
    [ -n "$port_power" ] || fail "the top needs the partition's power (-p MW)"
    [ -f "$port_views/dirchk_port_typ.lib" ] || fail "no partition view $port_views/dirchk_port_typ.lib"
    ;;
  *) fail "unknown level $level" ;;
esac
[ -f "$odb" ] || fail "no database $odb"
[ -z "$spef" ] || [ -f "$spef" ] || fail "no SPEF $spef"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$work"
work=$(cd "$work" && pwd)
odb=$(cd "$(dirname "$odb")" && pwd)/$(basename "$odb")
[ -z "$spef" ] || spef=$(cd "$(dirname "$spef")" && pwd)/$(basename "$spef")
[ -z "$reused" ] || [ -f "$reused" ] || fail "no VCD $reused"
cd "$root"

# ---------------------------------------------------------------- netlist
echo "read_db $odb" > "$work/netlist.tcl"
echo "write_verilog $work/netlist.v" >> "$work/netlist.tcl"
openroad -no_init -no_splash -exit -threads 1 "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
  && [ -s "$work/netlist.v" ] || fail "netlist not written (log in $work/netlist.log)"
stamp netlist

# ---------------------------------------------------------------- cell models
# The same typical Liberty functions as the scan shift simulation.
library=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for flavor in LVT RVT SLVT; do
  for name in AO_${flavor}_TT_nldm_211120.lib.gz INVBUF_${flavor}_TT_nldm_220122.lib.gz \
              OA_${flavor}_TT_nldm_211120.lib.gz SIMPLE_${flavor}_TT_nldm_211120.lib.gz \
              SEQ_${flavor}_TT_nldm_220123.lib; do
    reads="$reads read_liberty -ignore_miss_func $library/asap7sc7p5t_$name;"
  done
done
yosys -q -l "$work/models.log" -p "$reads write_verilog -noattr $work/cells.v" > /dev/null \
  || fail "cell models not written (log in $work/models.log)"

# ---------------------------------------------------------------- sources
# Every RTL file of the design except the level's own, then the SRAM models
# and the testbench.
python3 - "$replaced" > "$work/sources.txt" <<'PYTHON' || fail "design.json unreadable"
import glob, json, os, sys
design = json.load(open("design.json"))
names = []
for pattern in design["files"] + sorted(glob.glob("rtl/macros/*.sv")) + design["bench"]["files"]:
    found = sorted(glob.glob(pattern))
    if not found:
        raise SystemExit("no file matches " + pattern)
    names += [name for name in found if not name.startswith(sys.argv[1]) and name not in names]
print("\n".join(os.path.abspath(name) for name in names))
PYTHON
mapfile -t sources < "$work/sources.txt"
python3 "$here/bench_models.py" --netlist "$work/netlist.v" --known "$work/cells.v" \
  "${sources[@]/#/--known=}" --models "$work/extra_cells.v" || fail "cells without a model"

cat > "$work/power_bench.sv" <<VERILOG
// ============================================================================
// power_bench.sv           Testbench with the level's activity dumped
// ============================================================================

module power_bench;

  dirchk_tb tb ();

  initial begin
    \$dumpfile("$work/activity.vcd");
    \$dumpvars(0, $scope);
  end

endmodule
VERILOG
stamp models

# ---------------------------------------------------------------- build
# A VCD of an earlier run of the same level can stand in for the simulation
# when the logic is unchanged. Nets that the later database added then stay
# unmatched.
vcd=$work/activity.vcd
if [ -n "$reused" ]; then
  vcd=$reused
  echo "power_estimate: activity from $reused"
else
  # Only the level's scope is traced, without the RTL partitions under the
  # top, to keep build and dump time down. A level limit would also drop the
  # escaped net names, which Verilator counts as one level per dot. The
  # synthesis nets (_12345_) are traced only with --trace-underscore.
  {
    echo '`verilator_config'
    echo 'tracing_off -scope "*"'
    echo "tracing_on -scope \"$scope\""
  } > "$work/tracing.vlt"
  [ -z "$untraced" ] || echo "tracing_off -scope \"$untraced\"" >> "$work/tracing.vlt"
  # The run-once code, mostly the declarations of every traced name, keeps
  # the compiler's default level. At -O1 it took most of the build time.
  rm -rf "$work/obj"
  verilator --binary --timing --trace --trace-underscore -O1 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
    -j "$threads" \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module power_bench --Mdir "$work/obj" -o power_bench \
    "$work/tracing.vlt" "$work/cells.v" "$work/extra_cells.v" "$work/netlist.v" "${sources[@]}" "$work/power_bench.sv" \
    > "$work/build.log" 2>&1 || {
    tail -20 "$work/build.log"
    fail "bench build failed (log in $work/build.log)"
  }
  stamp build

  # ---------------------------------------------------------------- simulation
  "$work/obj/power_bench" +test=workload +period_ns=1 > "$work/bench.log" 2>&1
  grep -q '^BENCH PASS' "$work/bench.log" || {
    tail -20 "$work/bench.log"
    fail "bench did not pass (log in $work/bench.log)"
  }
  stamp simulation
fi

# ---------------------------------------------------------------- activity
python3 "$here/vcd_activity.py" --netlist "$work/netlist.v" --module "$level" --scope "$scope" \
  --models "$work/cells.v" --models "$work/extra_cells.v" "${sources[@]/#/--models=}" \
  --vcd "$vcd" --out "$work/activity.tcl" || fail "activity not written"
stamp activity

# ---------------------------------------------------------------- power
sram_libs=""
for sram in fakeram_256x128 fakeram7_128x64 fakeram_256x64; do
  sram_libs="$sram_libs $FLOW_HOME/platforms/asap7/lib/NLDM/$sram.lib"
done
libs=$sram_libs
[ "$level" = dirchk_port ] || libs="$libs $port_views/dirchk_port_typ.lib"
mkdir -p "$work/power"
CHECK_CORNER=tt CHECK_LIBS="$libs" POWER_ODB="$odb" POWER_SPEF="$spef" \
  POWER_SDC="constraints/$level.func.sdc" POWER_ACTIVITY="$work/activity.tcl" POWER_OUT="$work/power" \
  openroad -no_init -no_splash -exit -threads "$threads" "$here/power.tcl" > "$work/power.log" 2>&1 || {
  tail -20 "$work/power.log"
  fail "power not reported (log in $work/power.log)"
}
if grep -q "not found" "$work/power.log"; then
  grep -m 5 "not found" "$work/power.log"
  fail "the activity names pins or ports that the database lacks"
fi
grep -A 12 '^Group' "$work/power.log"
stamp power

# ---------------------------------------------------------------- tables
# Each partition copy counts at the partition's own figure, and each SRAM
# adds the power that the limits assume beside its Liberty power, as the
# sign-off command counts them.
python3 - "$work/power/instances.tsv" "signoff/$level.limits.toml" "$port_power" > "$work/estimate.json" <<'PYTHON' \
  || fail "total not written"
import json, sys, tomllib
rows, limits, port_power = sys.argv[1:]
assumed = tomllib.load(open(limits, "rb")).get("power", {}).get("macro_mw", {})
total = 0.0
with open(rows) as handle:
    next(handle)
    for line in handle:
        name, cell, internal, switching, leakage, whole = line.rstrip("\n").split("\t")
        if cell == "dirchk_port":
            total += float(port_power)
        else:
            total += float(whole) * 1e3 + float(assumed.get(cell, 0.0))
print(json.dumps({"figures": {"power_mw": round(total, 4)}}))
PYTHON
blocks=""
if [ "$level" = dirchk_top ]; then
  blocks="--block dirchk_port=$work/port_estimate.json"
  echo "{\"figures\": {\"power_mw\": $port_power}}" > "$work/port_estimate.json"
fi
python3 scripts/power_table.py "$level" "$work/power/instances.tsv" "$work/netlist.v" "$work/estimate.json" \
  "signoff/$level.limits.toml" $blocks $clocks | tee "$work/power_table.rst" || fail "tables not written"
echo "power_estimate: $level $(python3 -c "import json; print(json.load(open('$work/estimate.json'))['figures']['power_mw'])") mW"
echo "power_estimate: PASS"
