#!/usr/bin/env python3
# ============================================================================
# view_insertion.py        Clock insertion of each hand-off Liberty view
# ============================================================================
"""Print, as a reStructuredText table, the rising-edge clock tree paths
(min_clock_tree_path and max_clock_tree_path) of every clock pin in the
hand-off views of both levels at SS, TT and FF, in ps.

Usage: view_insertion.py HANDOFF_DIR

HANDOFF_DIR holds dirchk_top/ and dirchk_port/ as `make handoff` writes
them. A view that is missing, a clock pin without both arcs, or an arc
without a scalar cell_rise value fails the run (exit 1).
"""
import re
import sys
from pathlib import Path

from rst_table import table

LEVELS = ("dirchk_top", "dirchk_port")
CORNERS = (("SS", "slow"), ("TT", "typ"), ("FF", "fast"))

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', re.M)
ARC = re.compile(r'timing_type\s*:\s*(min|max)_clock_tree_path\s*;.*?cell_rise\s*\(\s*scalar\s*\)\s*\{\s*'
                 r'values\s*\(\s*"([-0-9.eE+]+)"\s*\)', re.S)


def clock_pins(text):
    """{pin: (min, max)} for every pin that declares clock : true."""
    pins = {}
    starts = [(m.start(), m.group(1)) for m in PIN.finditer(text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        if not re.search(r'\bclock\s*:\s*true\s*;', body):
            continue
        arcs = dict((kind, float(value)) for kind, value in ARC.findall(body))
        if set(arcs) != {"min", "max"}:
            raise ValueError(f"clock pin {name} lacks a min or max clock tree path")
        pins[name] = (arcs["min"], arcs["max"])
    return pins


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    root = Path(sys.argv[1])
    rows = {}
    for level in LEVELS:
        for tag, corner in CORNERS:
            view = root / level / f"{level}_{corner}.lib"
            if not view.is_file():
                print(f"view_insertion: {view} is missing", file=sys.stderr)
                return 1
            try:
                pins = clock_pins(view.read_text(errors="replace"))
            except ValueError as error:
                print(f"view_insertion: {view}: {error}", file=sys.stderr)
                return 1
            if not pins:
                print(f"view_insertion: {view} has no clock pin", file=sys.stderr)
                return 1
            for pin, (low, high) in pins.items():
                low, high = sorted((low, high))
                rows.setdefault((level, pin), {})[tag] = f"{low:.1f} to {high:.1f}"
    lines = table("Rising-edge insertion from the views in ps (scripts/view_insertion.py)",
                  ("level", "clock", "SS", "TT", "FF"), (12, 12, 16, 16, 16),
                  [(level, pin) + tuple(corners.get(tag, "none") for tag, _ in CORNERS)
                   for (level, pin), corners in rows.items()])
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
