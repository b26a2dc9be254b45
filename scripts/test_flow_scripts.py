# ============================================================================
# test_flow_scripts.py     Tests of the flow's own shell steps
# ============================================================================
"""Runs flow/common/route_repair.sh and flow/common/drt_retry.sh, and
flow/dirchk_top/eco_retry.sh as the top's ECO passes call it, with a
stand-in for the flow's make command, which writes the attempt's log and,
when told to, its result: a step passes when an attempt writes the result.
drt_retry.sh runs again with the pin that a DRT-1231 names, eco_retry.sh
once more with every wire ripped up, and both fail on every other ending.
The top's swap list (flow/dirchk_top/eco_swap.tcl) is read by OpenROAD
against a small database of two cells."""
import os
import subprocess

import pytest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REPAIR = ROOT / "flow" / "common" / "route_repair.sh"
RETRY = ROOT / "flow" / "common" / "drt_retry.sh"
ECO_RETRY = ROOT / "flow" / "dirchk_top" / "eco_retry.sh"
ECO_SWAP = ROOT / "flow" / "dirchk_top" / "eco_swap.tcl"
KIT_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"

# The stand-in: attempt N's log holds the Nth line of PLAN. "ok" writes the
# result, "pin NAME" ends with DRT-1231 on NAME, "fail" ends with another
# error, and "written" writes the result but ends with an error. Each failing
# attempt exits non-zero, as the flow's make does. Each attempt also copies
# the pin file it was given to pins_N.txt, and the ECO_RIP_ALL it was given
# (empty without one) to rip_all_N.txt. The extraction that route_repair.sh
# runs first writes its SPEF, or fails when STUB_DIR/extract_fails exists.
STUB = r"""#!/usr/bin/env bash
set -euo pipefail
spef=""
pins=/dev/null
rip_all=""
for arg in "$@"; do
  case $arg in
    RUN_LOG_NAME_STEM=*) stem=${arg#*=} ;;
    REPAIR_PINS_FILE=*|ECO_RIP_PINS_FILE=*) pins=${arg#*=} ;;
    ECO_SPEF=*) spef=${arg#*=} ;;
    ECO_RIP_ALL=*) rip_all=${arg#*=} ;;
  esac
done
if [ -n "$spef" ]; then
  [ ! -e "$STUB_DIR/extract_fails" ] || exit 1
  echo spef > "$spef"
  exit 0
fi
attempt=${stem##*_}
cp "$pins" "$STUB_DIR/pins_$attempt.txt"
echo "$rip_all" > "$STUB_DIR/rip_all_$attempt.txt"
line=$(sed -n "${attempt}p" "$STUB_DIR/plan")
log=$STUB_DIR/logs/$stem.log
case $line in
  ok) echo "[INFO FLW-0966] No router marker left." > "$log"
      echo odb > "$STUB_DIR/results/5_4_route_repair.odb" ;;
  pin\ *) printf '[ERROR DRT-1231] Pin %s does not have access point\n' "${line#pin }" > "$log"
      echo "Error: route_repair.tcl, 78 DRT-1231" >> "$log"
      exit 1 ;;
  written) echo odb > "$STUB_DIR/results/5_4_route_repair.odb"
      echo "[ERROR FLW-0965] 1 router markers left after the repair." > "$log"
      exit 2 ;;
  *) echo "[ERROR FLW-0965] 1 router markers left after the repair." > "$log"
      exit 1 ;;
esac
"""


def run(tmp_path, plan, attempts=4):
    for folder in ("results", "logs", "reports"):
        (tmp_path / folder).mkdir(exist_ok=True)
    (tmp_path / "plan").write_text("".join(line + "\n" for line in plan))
    stub = tmp_path / "orfs"
    stub.write_text(STUB)
    stub.chmod(0o755)
    # A result of an earlier stage run must not count.
    (tmp_path / "results" / "5_4_route_repair.odb").write_text("old")
    return subprocess.run(
        ["bash", str(REPAIR), str(attempts), str(tmp_path / "results"),
         str(tmp_path / "logs"), str(tmp_path / "reports"), str(stub)],
        capture_output=True, text=True,
        env={"PATH": "/usr/bin:/bin", "STUB_DIR": str(tmp_path)})


def test_route_repair_first_attempt(tmp_path):
    result = run(tmp_path, ["ok"])
    assert result.returncode == 0, result.stderr
    assert (tmp_path / "results" / "5_4_route_repair.odb").read_text() == "odb\n"
    assert (tmp_path / "pins_1.txt").read_text() == ""
    assert (tmp_path / "results" / "5_3_fillcell.spef").read_text() == "spef\n"


def test_route_repair_extraction_fails(tmp_path):
    (tmp_path / "extract_fails").write_text("")
    result = run(tmp_path, ["ok"])
    assert result.returncode != 0
    assert not (tmp_path / "pins_1.txt").exists()
    assert (tmp_path / "results" / "5_4_route_repair.odb").read_text() == "old"


def test_route_repair_pin_then_ok(tmp_path):
    pin = r"u_read.next_data\[35\]$_DFF_P_/SI"
    result = run(tmp_path, [f"pin {pin}", "ok"])
    assert result.returncode == 0, result.stderr
    assert (tmp_path / "pins_2.txt").read_text() == pin + "\n"
    assert "attempt 2 wrote" in result.stdout


def test_route_repair_other_error(tmp_path):
    result = run(tmp_path, ["fail"])
    assert result.returncode != 0
    assert "without DRT-1231" in result.stderr
    assert not (tmp_path / "results" / "5_4_route_repair.odb").exists()


def test_route_repair_same_pin_twice(tmp_path):
    result = run(tmp_path, ["pin a/SI", "pin a/SI", "ok"])
    assert result.returncode != 0
    assert "again" in result.stderr
    assert not (tmp_path / "pins_3.txt").exists()


def test_route_repair_attempts_run_out(tmp_path):
    result = run(tmp_path, ["pin a/SI", "pin b/SI"], attempts=2)
    assert result.returncode != 0
    assert "2 attempts ended" in result.stderr
    assert not (tmp_path / "results" / "5_4_route_repair.odb").exists()


def test_route_repair_result_with_error(tmp_path):
    result = run(tmp_path, ["written"])
    assert result.returncode != 0
    assert "status 2" in result.stderr


# drt_retry.sh with a pin file that holds what earlier routes listed, and a
# result named as a top ECO pass's 5_route.odb.
def run_retry(tmp_path, plan, listed="", attempts=4, separator="--"):
    for folder in ("results", "logs"):
        (tmp_path / folder).mkdir(exist_ok=True)
    (tmp_path / "plan").write_text("".join(line + "\n" for line in plan))
    stub = tmp_path / "orfs"
    stub.write_text(STUB.replace("5_4_route_repair.odb", "5_route.odb"))
    stub.chmod(0o755)
    pins = tmp_path / "rip_pins.txt"
    pins.write_text(listed)
    (tmp_path / "results" / "5_route.odb").write_text("old")
    return subprocess.run(
        ["bash", str(RETRY), str(attempts), str(pins), str(tmp_path / "results" / "5_route.odb"),
         str(tmp_path / "logs"), "5_5_eco", separator, str(stub), "run", f"ECO_RIP_PINS_FILE={pins}"],
        capture_output=True, text=True,
        env={"PATH": "/usr/bin:/bin", "STUB_DIR": str(tmp_path)})


def test_retry_keeps_listed_pins(tmp_path):
    result = run_retry(tmp_path, ["pin b/SE", "ok"], listed="a/SE\n")
    assert result.returncode == 0, result.stderr
    assert (tmp_path / "pins_1.txt").read_text() == "a/SE\n"
    assert (tmp_path / "pins_2.txt").read_text() == "a/SE\nb/SE\n"
    assert (tmp_path / "logs" / "5_5_eco_2.log").exists()
    assert (tmp_path / "results" / "5_route.odb").read_text() == "odb\n"


def test_retry_listed_pin_again(tmp_path):
    result = run_retry(tmp_path, ["pin a/SE", "ok"], listed="a/SE\n")
    assert result.returncode != 0
    assert "again" in result.stderr
    assert not (tmp_path / "pins_2.txt").exists()


def test_retry_old_result_does_not_count(tmp_path):
    result = run_retry(tmp_path, ["fail"])
    assert result.returncode != 0
    assert not (tmp_path / "results" / "5_route.odb").exists()


def test_retry_usage(tmp_path):
    result = run_retry(tmp_path, ["ok"], separator="++")
    assert result.returncode == 2
    assert "usage" in result.stderr
    assert (tmp_path / "results" / "5_route.odb").read_text() == "old"


# eco_retry.sh as a top ECO pass calls it: the result is the pass's
# 5_route.odb, and the stage's pin file goes to the script unchanged.
def run_eco_retry(tmp_path, plan, separator="--"):
    for folder in ("results", "logs"):
        (tmp_path / folder).mkdir(exist_ok=True)
    (tmp_path / "plan").write_text("".join(line + "\n" for line in plan))
    stub = tmp_path / "orfs"
    stub.write_text(STUB.replace("5_4_route_repair.odb", "5_route.odb"))
    stub.chmod(0o755)
    pins = tmp_path / "rip_pins.txt"
    pins.write_text("u_port0/cnt_data[*]\n")
    (tmp_path / "results" / "5_route.odb").write_text("old")
    return subprocess.run(
        ["bash", str(ECO_RETRY), str(tmp_path / "results" / "5_route.odb"),
         str(tmp_path / "logs"), "5_5_eco", separator, str(stub), "run", f"ECO_RIP_PINS_FILE={pins}"],
        capture_output=True, text=True,
        env={"PATH": "/usr/bin:/bin", "STUB_DIR": str(tmp_path)})


def test_eco_retry_first_attempt(tmp_path):
    result = run_eco_retry(tmp_path, ["ok"])
    assert result.returncode == 0, result.stderr
    assert (tmp_path / "rip_all_1.txt").read_text() == "\n"
    assert not (tmp_path / "logs" / "5_5_eco_2.log").exists()
    assert (tmp_path / "results" / "5_route.odb").read_text() == "odb\n"


def test_eco_retry_pin_then_every_wire(tmp_path):
    result = run_eco_retry(tmp_path, ["pin u_port0/evt_data[3]", "ok"])
    assert result.returncode == 0, result.stderr
    assert (tmp_path / "rip_all_2.txt").read_text() == "1\n"
    # The pin file is not changed.
    assert (tmp_path / "pins_2.txt").read_text() == "u_port0/cnt_data[*]\n"
    assert "u_port0/evt_data[3]" in result.stdout


def test_eco_retry_second_attempt_fails(tmp_path):
    result = run_eco_retry(tmp_path, ["pin a/SE", "pin b/SE"])
    assert result.returncode != 0
    assert "every wire" in result.stderr
    assert not (tmp_path / "logs" / "5_5_eco_3.log").exists()
    assert not (tmp_path / "results" / "5_route.odb").exists()


def test_eco_retry_other_error(tmp_path):
    result = run_eco_retry(tmp_path, ["fail", "ok"])
    assert result.returncode != 0
    assert "without DRT-1231" in result.stderr
    assert not (tmp_path / "logs" / "5_5_eco_2.log").exists()


def test_eco_retry_result_with_error(tmp_path):
    result = run_eco_retry(tmp_path, ["written", "written"])
    assert result.returncode != 0


def test_eco_retry_usage(tmp_path):
    result = run_eco_retry(tmp_path, ["ok"], separator="++")
    assert result.returncode == 2
    assert "usage" in result.stderr
    assert (tmp_path / "results" / "5_route.odb").read_text() == "old"


# ---------------------------------------------------------------- swap list
# A database with u_inv (INVx1, RVT) and u_reg.q[3]$_DFF_ (AO21x1, RVT); the
# list is read by eco_swap_apply, and the masters printed afterwards.
SWAP_DRIVER = r"""
set ::eco_swap_test 1
source {%(script)s}
read_lef {%(lef)s/asap7_tech_1x_201209.lef}
foreach flavor {%(flavors)s} {
  read_lef "%(lef)s/asap7sc7p5t_28_${flavor}_1x_220121a.lef"
}
set db [ord::get_db]
set block [odb::dbBlock_create [odb::dbChip_create $db [$db getTech]] swap_test]
odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] u_inv
odb::dbInst_create $block [$db findMaster AO21x1_ASAP7_75t_R] {u_reg.q[3]$_DFF_}
if {[catch {eco_swap_apply $block {%(list)s}} result]} {
  puts "RESULT error $result"
} else {
  puts "RESULT swapped $result"
}
foreach inst [$block getInsts] {
  puts "MASTER [$inst getName] [[$inst getMaster] getName]"
}
"""


def run_swap(tmp_path, text, flavors="R L SL"):
    (tmp_path / "swaps.txt").write_text(text)
    driver = tmp_path / "driver.tcl"
    driver.write_text(SWAP_DRIVER % {"script": ECO_SWAP, "lef": KIT_LEF, "flavors": flavors,
                                     "list": tmp_path / "swaps.txt"})
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(driver)],
                            capture_output=True, text=True, cwd=tmp_path)
    lines = result.stdout.splitlines()
    outcome = [line for line in lines if line.startswith("RESULT ")]
    assert len(outcome) == 1, result.stdout + result.stderr
    masters = dict(line.split()[1:3] for line in lines if line.startswith("MASTER "))
    return outcome[0], masters


def test_swap_list_applied(tmp_path):
    outcome, masters = run_swap(
        tmp_path,
        "# instance  now  after\n"
        "u_inv INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL   # setup\n"
        "\n"
        "u_reg.q\\[3\\]$_DFF_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_L  # hold\n")
    assert outcome == "RESULT swapped 2"
    assert masters == {"u_inv": "INVx1_ASAP7_75t_SL", "u_reg.q[3]$_DFF_": "AO21x1_ASAP7_75t_L"}


@pytest.mark.parametrize("text,code", [
    ("u_inv INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL\n", "FLW-1025"),
    ("u_inv INVx1_ASAP7_75t_R INVx2_ASAP7_75t_R\n", "FLW-1026"),
    ("u_inv INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R\n", "FLW-1026"),
    ("u_inv INVx1_ASAP7_75t_R INVx2_ASAP7_75t_SL\n", "FLW-1026"),
    ("u_none INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL\n", "FLW-1024"),
    ("u_inv INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL\nu_inv INVx1_ASAP7_75t_R INVx1_ASAP7_75t_L\n", "FLW-1023"),
    ("u_inv INVx1_ASAP7_75t_R\n", "FLW-1022"),
    ("# nothing\n\n", "FLW-1028"),
])
def test_swap_list_refused(tmp_path, text, code):
    # A good line first: a refused list swaps nothing.
    outcome, masters = run_swap(tmp_path, "u_reg.q[3]$_DFF_ AO21x1_ASAP7_75t_R AO21x1_ASAP7_75t_SL\n" + text
                                if code != "FLW-1028" else text)
    assert outcome.startswith("RESULT error") and code in outcome, outcome
    assert masters == {"u_inv": "INVx1_ASAP7_75t_R", "u_reg.q[3]$_DFF_": "AO21x1_ASAP7_75t_R"}


def test_swap_list_unknown_master(tmp_path):
    outcome, masters = run_swap(tmp_path, "u_inv INVx1_ASAP7_75t_R INVx1_ASAP7_75t_SL\n", flavors="R L")
    assert outcome.startswith("RESULT error") and "FLW-1027" in outcome, outcome
    assert masters["u_inv"] == "INVx1_ASAP7_75t_R"
