# ============================================================================
# test_reports.py          Tests of the hand-off report scripts
# ============================================================================
"""Runs the report scripts (view_arcs.py, arrival_table.py, power_table.py
and power_estimate/vcd_activity.py) on small made-up inputs: each gives its
output on a good input and fails on each bad one."""
import re
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
LOADS = "1.44000, 2.88000, 5.76000, 11.52000, 23.04000"


def constraint(clock, kind, rise, fall):
    return f"""      timing() {{
        related_pin : "{clock}";
        timing_type : {kind};
        rise_constraint(scalar) {{
          values("{rise}");
        }}
        fall_constraint(scalar) {{
          values("{fall}");
        }}
      }}
"""


def delay(clock, rise, fall, loads=LOADS):
    return f"""      timing() {{
        related_pin : "{clock}";
        timing_type : rising_edge;
        cell_rise(template_1) {{
          index_1("{loads}");
          values("{rise}");
        }}
        cell_fall(template_1) {{
          index_1("{loads}");
          values("{fall}");
        }}
      }}
"""


def pin(name, direction, *arcs):
    return f'    pin("{name}") {{\n      direction : {direction};\n' + "".join(arcs) + "    }\n"


def view(scale=1.0, link_clock="lnk_clk0", loads=LOADS):
    pins = [
        pin("core_clk", "input", """      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("400.0");
        }
      }
"""),
        pin("lnk0_m2s_rec[0]", "input",
            constraint(link_clock, "hold_rising", 200 * scale, 210 * scale),
            constraint(link_clock, "setup_rising", -100 * scale, -90 * scale)),
        pin("lnk0_m2s_rec[1]", "input",
            constraint("lnk_clk0", "hold_rising", 220 * scale, 205 * scale),
            constraint("lnk_clk0", "setup_rising", -120 * scale, -130 * scale)),
        pin("ahb_hwdata[0]", "input",
            constraint("fab_clk", "hold_rising", 400 * scale, 410 * scale),
            constraint("fab_clk", "setup_rising", 30 * scale, 20 * scale),
            constraint("scan_clk", "setup_rising", 900, 900)),
        pin("ahb_hrdata[0]", "output", delay("fab_clk", "1,2,3,700,800", "1,2,3,750,800", loads)),
        pin("vrd_valid", "output", delay("core_clk", "1,2,3,820,900", "1,2,3,810,900", loads)),
        pin("test_mode", "input"),
        pin("ahb_haddr[13]", "input"),
        pin("ahb_haddr[12]", "input"),
        pin("VDD", "inout"),
    ]
    return "library(dirchk_top) {\n  cell(dirchk_top) {\n" + "".join(pins) + "  }\n}\n"


def write_views(root, **changed):
    folder = root / "dirchk_top"
    folder.mkdir(parents=True, exist_ok=True)
    for corner, scale in (("slow", 1.0), ("typ", 0.8), ("fast", 0.6)):
        arguments = changed if corner == "typ" else {}
        (folder / f"dirchk_top_{corner}.lib").write_text(view(scale, **arguments))
    return root


def run(script, *arguments, text=""):
    return subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                          input=text, capture_output=True, text=True)


def test_view_arcs_good(tmp_path):
    result = run("view_arcs.py", write_views(tmp_path))
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    cells = [re.split(r"\s{2,}", line.strip()) for line in lines
             if line.startswith("   ") and not line.startswith("   =")]
    row = {(cell[0], cell[2]): cell[3:] for cell in cells}
    assert row[("lnkN_m2s_*, lnkN_s2m_*", "hold")] == ["220.0", "176.0", "132.0"]
    assert row[("lnkN_m2s_*, lnkN_s2m_*", "setup")] == ["-90.0", "-72.0", "-54.0"]
    assert row[("ahb_* inputs", "hold")] == ["410.0", "328.0", "246.0"]
    assert row[("ahb_* inputs", "setup")] == ["30.0", "24.0", "18.0"]
    assert row[("ahb_* outputs", "clock to output")] == ["750.0", "750.0", "750.0"]
    assert row[("vrd_*", "clock to output")] == ["820.0", "820.0", "820.0"]
    assert "* ahb_haddr[13:12]" in lines
    assert "* test_mode" in lines
    assert "Input pins without a timing arc at any corner (3):" in lines


def test_view_arcs_missing_view(tmp_path):
    root = write_views(tmp_path)
    (root / "dirchk_top" / "dirchk_top_fast.lib").unlink()
    assert run("view_arcs.py", root).returncode == 1


def test_view_arcs_wrong_link_clock(tmp_path):
    result = run("view_arcs.py", write_views(tmp_path, link_clock="lnk_clk1"))
    assert result.returncode == 1
    assert "timed against lnk_clk1" in result.stderr


def test_view_arcs_load_point_missing(tmp_path):
    result = run("view_arcs.py", write_views(tmp_path, loads="1.44, 2.88, 5.76, 11.6, 23.04"))
    assert result.returncode == 1
    assert "11.52 fF" in result.stderr


GOOD = """ARRIVAL dirchk_top core_clk SS 545.6
ARRIVAL dirchk_top core_clk TT 407.3
ARRIVAL dirchk_top core_clk FF 329.5
""" + "".join(f"ARRIVAL dirchk_top lnk_clk{n} {corner} 0.0\n" for n in range(8) for corner in ("SS", "TT", "FF"))
ROWS = ["dirchk_top:core_clk"] + [f"dirchk_top:lnk_clk{n}" for n in range(8)]


def test_arrival_table_good():
    result = run("arrival_table.py", *ROWS, text=GOOD)
    assert result.returncode == 0, result.stderr
    assert "   dirchk_top   core_clk    545.6    407.3    329.5" in result.stdout
    assert "   dirchk_top   lnk_clk0-7  0.0      0.0      0.0" in result.stdout


def test_arrival_table_links_differ():
    text = GOOD.replace("ARRIVAL dirchk_top lnk_clk3 TT 0.0", "ARRIVAL dirchk_top lnk_clk3 TT 1.0")
    result = run("arrival_table.py", *ROWS, text=text)
    assert result.returncode == 0, result.stderr
    assert "lnk_clk0-7" not in result.stdout
    assert "   dirchk_top   lnk_clk3    0.0      1.0      0.0" in result.stdout


def test_arrival_table_missing_corner():
    text = GOOD.replace("ARRIVAL dirchk_top core_clk FF 329.5\n", "")
    result = run("arrival_table.py", *ROWS, text=text)
    assert result.returncode == 1
    assert "no figure at FF" in result.stderr


def test_arrival_table_line_twice():
    result = run("arrival_table.py", *ROWS, text=GOOD + "ARRIVAL dirchk_top core_clk SS 545.6\n")
    assert result.returncode == 1


# ---------------------------------------------------------------- power table
NETLIST = r"""module tiny (core_clk, d, q);
  input core_clk;
  input d;
  output q;
  wire root;
  wire gated;
  BUFx4_ASAP7_75t_L clkbuf_0 (.A(core_clk), .Y(root));
  INVx1_ASAP7_75t_L clkload0 (.A(root));
  ICGx1_ASAP7_75t_L \u_unit.u_gate.u_icg  (.CLK(root), .ENA(d), .SE(d), .GCLK(gated));
  DFFHQNx1_ASAP7_75t_L \u_unit.free$_DFF_P_  (.CLK(root), .D(d), .QN(q));
  DFFHQNx1_ASAP7_75t_L \u_unit.held[0]$_DFF_P_  (.CLK(gated), .D(d), .QN(n1));
  fakeram_256x64 \u_log.u_macro  (.clk(gated), .rd_out({n2, n3}));
  AND2x2_ASAP7_75t_L _101_ (.A(d), .B(n1), .Y(n4));
  BUFx2_ASAP7_75t_L hold7 (.A(n4), .Y(n5));
endmodule
"""
POWERS = {
    "clkbuf_0": ("BUFx4_ASAP7_75t_L", 2e-6), "clkload0": ("INVx1_ASAP7_75t_L", 1e-6),
    "u_unit.u_gate.u_icg": ("ICGx1_ASAP7_75t_L", 1e-6), "u_unit.free$_DFF_P_": ("DFFHQNx1_ASAP7_75t_L", 3e-6),
    "u_unit.held[0]$_DFF_P_": ("DFFHQNx1_ASAP7_75t_L", 1e-6), "u_log.u_macro": ("fakeram_256x64", 1e-3),
    "_101_": ("AND2x2_ASAP7_75t_L", 1e-6), "hold7": ("BUFx2_ASAP7_75t_L", 1e-6),
    "TAP_0": ("TAPCELL_ASAP7_75t_L", 0.0),
}


def power_inputs(root, total=2.510, extra="", drop=None):
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    rows += [f"{name}\t{cell}\t{value}\t0\t0\t{value}" for name, (cell, value) in POWERS.items() if name != drop]
    (root / "instances.tsv").write_text("\n".join(rows) + "\n" + extra)
    (root / "final.v").write_text(NETLIST)
    (root / "report.json").write_text(f'{{"figures": {{"power_mw": {total}}}}}')
    (root / "limits.toml").write_text("[power.macro_mw]\nfakeram_256x64 = 1.5\n")
    return [root / name for name in ("instances.tsv", "final.v", "report.json", "limits.toml")]


def power_rows(text):
    cells = [re.split(r"\s{2,}", line.strip()) for line in text.splitlines()
             if line.startswith("   ") and not line.startswith("   =")]
    return {cell[0]: cell[1:] for cell in cells}


def test_power_table_good(tmp_path):
    result = run("power_table.py", "tiny", *power_inputs(tmp_path), "--clock", "core_clk")
    assert result.returncode == 0, result.stderr
    rows = power_rows(result.stdout)
    assert rows["registers core_clk, free-running clock"][:1] == ["1"]
    assert rows["registers core_clk, gated clock"][:1] == ["1"]
    assert rows["clock tree core_clk"][:1] == ["1"]
    assert rows["dummy loads core_clk"][:1] == ["1"]
    assert rows["clock gates core_clk"][:1] == ["1"]
    assert rows["SRAM fakeram_256x64 (assumed, [power] macro_mw)"][-2:] == ["1.50", "59.8"]
    assert rows["hold buffers"][:1] == ["1"]
    assert rows["combinational logic"][:1] == ["1"]
    assert rows["physical cells (tap, fill, decap)"][:1] == ["1"]
    assert rows["total"][-2:] == ["2.51", "100.0"]


def test_power_table_total_differs(tmp_path):
    result = run("power_table.py", "tiny", *power_inputs(tmp_path, total=3.0), "--clock", "core_clk")
    assert result.returncode == 1
    assert "power_mw is 3.000" in result.stderr


def test_power_table_unread_line(tmp_path):
    result = run("power_table.py", "tiny", *power_inputs(tmp_path, extra="u_x\tBUFx2\tmany\t0\t0\t0\n"),
                 "--clock", "core_clk")
    assert result.returncode == 1
    assert "unread line" in result.stderr


def test_power_table_instance_not_in_netlist(tmp_path):
    extra = "u_extra\tBUFx2_ASAP7_75t_L\t0\t0\t0\t0\n"
    result = run("power_table.py", "tiny", *power_inputs(tmp_path, extra=extra), "--clock", "core_clk")
    assert result.returncode == 1
    assert "u_extra" in result.stderr


def test_power_table_register_without_clock(tmp_path):
    result = run("power_table.py", "tiny", *power_inputs(tmp_path), "--clock", "d")
    assert result.returncode == 1
    assert "registers reached by no clock port" in result.stderr


# ---------------------------------------------------------------- VCD activity

ACTIVITY_NETLIST = """module tiny (clk, a, y);
 input clk;
 input [1:0] a;
 output y;
 wire \\u_x.q[0] ;
 wire n1;
 DFFx1 u_flop (.CLK(clk), .D(a[0]), .QN(\\u_x.q[0] ));
 NAND2x1 \\u_x.nand[0]  (.A(\\u_x.q[0] ), .B(a[1]), .Y(n1));
 BUFx1 u_out (.A(n1), .Y(y));
endmodule
"""
ACTIVITY_MODELS = """module DFFx1 (CLK, D, QN);
  input CLK;
  input D;
  output QN;
endmodule
module NAND2x1 (input A, input B, output Y);
endmodule
module BUFx1 (input A, output Y);
endmodule
"""
ACTIVITY_VCD = """$version Generated by VerilatedVcd $end
$timescale 1ps $end
 $scope module bench $end
  $var wire 1 ! clk $end
  $scope module dut $end
   $var wire 1 ! clk $end
   $var wire 2 " a [1:0] $end
   $var wire 1 # y $end
   $var wire 1 $ u_x.q[0] $end
   $var wire 1 % n1 $end
   $scope module u_out $end
    $var wire 1 % A $end
   $upscope $end
  $upscope $end
 $upscope $end
$enddefinitions $end
#0
0!
b10 "
1#
x$
0%
#500
1!
1$
#1000
0!
b11 "
0#
1%
#1500
1!
0$
#2000
0!
"""


def vcd_activity(root, vcd=ACTIVITY_VCD, netlist=ACTIVITY_NETLIST):
    (root / "tiny.v").write_text(netlist)
    (root / "models.v").write_text(ACTIVITY_MODELS)
    (root / "tiny.vcd").write_text(vcd)
    return run("power_estimate/vcd_activity.py", "--netlist", root / "tiny.v", "--module", "tiny",
               "--models", root / "models.v", "--vcd", root / "tiny.vcd", "--scope", "bench.dut",
               "--out", root / "activity.tcl")


def test_vcd_activity_good(tmp_path):
    result = vcd_activity(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "6 of 6 nets matched (100.0 %)" in result.stdout
    lines = (tmp_path / "activity.tcl").read_text().splitlines()
    # 2 ns simulated: clk has four transitions and is high for 1 ns
    assert "set_power_activity -input_ports [get_ports {clk}] -density [expr {2e+09 * $seconds_per_unit}] " \
           "-duty 0.500000" in lines
    assert "set_power_activity -input_ports [get_ports {a[1]}] -density [expr {0 * $seconds_per_unit}] " \
           "-duty 1.000000" in lines
    assert "set_power_activity -input_ports [get_ports {a[0]}] -density [expr {5e+08 * $seconds_per_unit}] " \
           "-duty 0.500000" in lines
    # the first transition leaves x, so it is not counted
    assert "set_power_activity -pins [get_pins {u_flop/QN}] -density [expr {5e+08 * $seconds_per_unit}] " \
           "-duty 0.500000" in lines
    assert "set_power_activity -pins [get_pins {u_x.nand[0]/Y}] -density [expr {5e+08 * $seconds_per_unit}] " \
           "-duty 0.500000" in lines
    assert "set_power_activity -pins [get_pins {u_out/Y}] -density [expr {5e+08 * $seconds_per_unit}] " \
           "-duty 0.500000" in lines


def test_vcd_activity_unread_line(tmp_path):
    result = vcd_activity(tmp_path, vcd=ACTIVITY_VCD.replace("#1500\n", "#1500\n1 $\n"))
    assert result.returncode == 1
    assert "line 32: unread change 1 $" in result.stderr


def test_vcd_activity_too_few_nets(tmp_path):
    result = vcd_activity(tmp_path, vcd=ACTIVITY_VCD.replace("u_x.q[0] $end", "u_x.p[0] $end"))
    assert result.returncode == 1
    assert "5 of 6 nets matched (83.3 %)" in result.stdout
    assert "only 83.3 % of the nets matched" in result.stderr
