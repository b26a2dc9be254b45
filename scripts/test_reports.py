# ============================================================================
# test_reports.py          Tests of the hand-off report scripts
# ============================================================================
"""Runs scripts/view_arcs.py and scripts/arrival_table.py on small made-up
inputs: each gives its table on a good input and fails on each bad one."""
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
