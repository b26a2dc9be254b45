#!/usr/bin/env python3
# ============================================================================
# power_table.py           Power of one level by kind, by unit and by instance
# ============================================================================
"""Read the power of each instance that the sign-off run wrote
(power/instances.tsv) with the final netlist of the same run, and print
reStructuredText tables of the level's power by kind, by unit and its ten
largest instances.

Usage: power_table.py LEVEL TSV NETLIST REPORT LIMITS [--block NAME=REPORT]...
           [--clock PORT]...

  LEVEL    the level's name, for the titles
  TSV      power/instances.tsv of the sign-off run
  NETLIST  layout/final.v of the same run
  REPORT   report.json of the same run: its figure power_mw is the total
  LIMITS   the level's limits file, whose [power.macro_mw] adds an assumed
           power to each instance of a macro
  --block  a hardened block and the report.json of its own run: each copy
           counts with that run's power_mw, as the sign-off command counts it
  --clock  a clock input port, functional clocks first: the clock network is
           traced forward from each, through buffers, inverters, clock gates
           (CLK to GCLK) and the clock root muxes (A1 or B1 to Y)

Kinds: registers of each clock domain on a free-running or a gated clock,
clock tree cells, clock gates and dummy loads (clock cells whose output
reaches no sink) of each domain, the buffers that each flow step names by
its prefix (hold, repair, port, scan), combinational logic of synthesis,
physical cells (tap, fill, decap), SRAMs (Liberty and the assumed power) and
hardened blocks. Units are the first level of an instance's hierarchical
name. Cells that the flow added under a name of its own form the unit
'(flow)', and the flattened logic that synthesis named by number the unit
'(synthesis, no unit name)'.

The run fails (exit 1) on a line of TSV that it can't read, an instance of
TSV that NETLIST lacks (physical cells excepted, which the netlist leaves
out), a register that no clock port reaches, a block
without its report, or a total that differs from the report's power_mw by
more than 0.01 mW.
"""
import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from rst_table import table  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
# The flow's and the ECO's names, in the order of scripts/cell_kinds.tcl.
NAMED = (
    ("hold buffers", re.compile(r"^hold[0-9]+$")),
    ("port buffers", re.compile(r"^(input|output)[0-9]+$")),
    ("repair buffers", re.compile(r"^(place|wire|rebuffer|load_slew|max_length|clone|split|eco_slew)[0-9_]*")),
    ("scan buffers", re.compile(r"^(scan_in_buffer|scan_out_buffer|eco_scan_delay)")),
    ("clock cells off the traced tree", re.compile(r"^(clkbuf|clkload|delaybuf|eco_clk_|sram_clk_|core_clk_delay|fab_clk_delay|scan_clk_delay)")),
)
SYNTHESIS = re.compile(r"^_[0-9]+_$")


def fail(text):
    print(f"power_table: {text}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    """An instance or net name without Verilog escapes."""
    return name.strip().lstrip("\\").strip()


def read_netlist(path):
    """Cells, pin connections and input ports of a flat structural netlist."""
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    cells = {}
    inputs = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word == "input":
            body = re.sub(r"^input\s+(\[[^\]]*\]\s*)?", "", statement)
            inputs.update(plain(name) for name in body.split(","))
            continue
        if word in ("output", "inout", "wire", "endmodule") or word.startswith("module"):
            continue
        if word == "assign":
            fail(f"assign statements are not read: {statement[:80]}")
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"unread statement in {path}: {statement[:80]}")
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]+(?:\s*\[[0-9]+\])?)?\s*\)", body):
            if net:
                pins[pin] = plain(net)
        cells[plain(name)] = (master, pins)
    return cells, inputs


def read_powers(path):
    """Rows of instances.tsv: name -> (cell, internal, switching, leakage, total) in mW."""
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                figures = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: unread line {line.strip()[:80]}")
            rows[fields[0]] = (fields[1], *figures)
    return rows


def trace_clocks(cells, roots):
    """Kind and domain of every register and clock cell reached from the roots."""
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    reached = {}      # clock cell -> (domain, role)
    registers = {}    # register -> (domain, gated)
    children = defaultdict(list)
    sinks = set()

    def output(name):
        pins = cells[name][1]
        return pins.get("GCLK") or pins.get("Y")

    for root in roots:
        queue = [(root, None, False)]
        while queue:
            net, parent, gated = queue.pop()
            for name, pin in loads.get(net, ()):
                master = cells[name][0]
                if name in reached or name in registers:
                    continue
                if REGISTER.match(master) and pin == "CLK":
                    registers[name] = (root, gated)
                    sinks.add(parent)
                elif GATE.match(master) and pin == "CLK":
                    reached[name] = (root, "clock gates")
                    children[parent].append(name)
                    queue.append((output(name), name, True))
                elif BUFFER.match(master) and pin == "A":
                    reached[name] = (root, "clock tree")
                    children[parent].append(name)
                    queue.append((output(name), name, gated))
                elif name.endswith("clk_mux.u_mux") and pin in ("A1", "B1"):
                    reached[name] = (root, "clock tree")
                    children[parent].append(name)
                    queue.append((output(name), name, gated))
                elif not (REGISTER.match(master) or GATE.match(master) or BUFFER.match(master)):
                    # a macro's clock pin, or logic on a clock net
                    sinks.add(parent)

    # A clock cell none of whose descendants is a sink's driver is a dummy load.
    feeds = {}

    def feeds_sink(name):
        if name not in feeds:
            feeds[name] = name in sinks or any(feeds_sink(child) for child in children[name])
        return feeds[name]

    for name, (root, role) in list(reached.items()):
        if role == "clock tree" and not feeds_sink(name):
            reached[name] = (root, "dummy loads")
    return reached, registers


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("level")
    parser.add_argument("tsv")
    parser.add_argument("netlist")
    parser.add_argument("report")
    parser.add_argument("limits")
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    args = parser.parse_args()
    if not args.clock:
        fail("name at least one --clock")

    powers = read_powers(args.tsv)
    cells, inputs = read_netlist(args.netlist)
    report = json.loads(Path(args.report).read_text())
    try:
        total_run = float(report["figures"]["power_mw"])
    except (KeyError, TypeError, ValueError):
        fail(f"{args.report} has no figure power_mw")
    limits = tomllib.loads(Path(args.limits).read_text())
    assumed = limits.get("power", {}).get("macro_mw", {})
    blocks = {}
    for item in args.block:
        name, _, path = item.partition("=")
        try:
            blocks[name] = float(json.loads(Path(path).read_text())["figures"]["power_mw"])
        except (OSError, KeyError, TypeError, ValueError):
            fail(f"no power_mw in the report of block {name}: {path}")
    missing = [port for port in args.clock if port not in inputs]
    if missing:
        fail(f"clock ports not in {args.netlist}: {missing}")
    reached, registers = trace_clocks(cells, args.clock)

    kinds = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: defaultdict(float))
    listed = []
    unreached = []
    for name, (master, internal, switching, leakage, total) in powers.items():
        if name not in cells and not PHYSICAL.match(master):
            fail(f"instance {name} ({master}) of {args.tsv} is not in {args.netlist}")
        if master in blocks:
            total = blocks[master]
            kind = f"hardened block {master} (its own run)"
            internal = switching = leakage = 0.0
        elif master in assumed:
            kind = f"SRAM {master} (Liberty)"
        elif PHYSICAL.match(master):
            kind = "physical cells (tap, fill, decap)"
        elif name in registers:
            root, gated = registers[name]
            kind = f"registers {root}, {'gated' if gated else 'free-running'} clock"
        elif REGISTER.match(master):
            unreached.append(name)
            continue
        elif name in reached:
            root, role = reached[name]
            kind = f"{role} {root}"
        else:
            kind = next((label for label, rule in NAMED if rule.match(name)), "combinational logic")
        entry = kinds[kind]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value
        if kind.startswith("physical"):
            unit = "(physical cells)"
        elif master in blocks:
            unit = name
        elif any(rule.match(name) for _, rule in NAMED):
            unit = "(flow)"
        elif SYNTHESIS.match(name):
            unit = "(synthesis, no unit name)"
        elif "." in name:
            unit = name.split(".", 1)[0]
        else:
            unit = "(level itself)"
        group = "clock network" if kind.startswith(("clock", "dummy")) else "registers" if kind.startswith("registers") else "other"
        units[unit][group] += total
        units[unit]["cells"] += 1
        listed.append((total, name, master, kind))
        if master in assumed:
            extra = float(assumed[master])
            entry = kinds[f"SRAM {master} (assumed, [power] macro_mw)"]
            entry[0] += 1
            entry[4] += extra
            units[unit]["other"] += extra
    if unreached:
        fail(f"{len(unreached)} registers reached by no clock port, as {unreached[:3]}")
    total = sum(entry[4] for entry in kinds.values())
    if abs(total - total_run) > 0.01:
        fail(f"the instances add up to {total:.3f} mW, the run's power_mw is {total_run:.3f} mW")

    def mw(value):
        return f"{value:.2f}"

    def share(value):
        return f"{100 * value / total:.1f}"

    out = []
    rows = [[kind, str(entry[0]), mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]), share(entry[4])]
            for kind, entry in sorted(kinds.items(), key=lambda item: -item[1][4])]
    rows.append(["total", str(sum(entry[0] for entry in kinds.values())), mw(sum(e[1] for e in kinds.values())),
                 mw(sum(e[2] for e in kinds.values())), mw(sum(e[3] for e in kinds.values())), mw(total), "100.0"])
    out += table(f"{args.level}: power by kind (mW)",
                 ["kind", "cells", "internal", "switching", "leakage", "total", "%"],
                 [52, 7, 8, 9, 7, 8, 5], rows)
    out.append("")
    rows = []
    for unit, entry in sorted(units.items(), key=lambda item: -sum(v for k, v in item[1].items() if k != "cells")):
        whole = entry["registers"] + entry["clock network"] + entry["other"]
        rows.append([unit, str(int(entry["cells"])), mw(entry["registers"]), mw(entry["clock network"]),
                     mw(entry["other"]), mw(whole), share(whole)])
    out += table(f"{args.level}: power by unit (mW)",
                 ["unit", "cells", "registers", "clock", "other", "total", "%"],
                 [28, 7, 9, 7, 7, 7, 5], rows)
    out.append("")
    rows = [[name, master, kind, f"{value:.3f}"]
            for value, name, master, kind in sorted(listed, reverse=True)[:10]]
    out += table(f"{args.level}: ten largest instances (mW; blocks at their own run's power)",
                 ["instance", "cell", "kind", "mW"], [44, 22, 44, 7], rows)
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
