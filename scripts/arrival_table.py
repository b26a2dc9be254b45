#!/usr/bin/env python3
# ============================================================================
# arrival_table.py         Mean clock arrival table from mean_arrival.tcl
# ============================================================================
"""Read the ARRIVAL lines of scripts/mean_arrival.tcl on stdin and print them
as a reStructuredText table, one row a level and clock, SS, TT and FF across.

Usage: arrival_table.py LEVEL:CLOCK...

Every LEVEL:CLOCK named must have a figure at all three corners, and no
line may come twice; otherwise the run fails (exit 1). The top's link
clocks lnk_clk0 to lnk_clk7 share one row when their figures are equal.
"""
import re
import sys

from rst_table import table

CORNERS = ("SS", "TT", "FF")
LINE = re.compile(r"ARRIVAL (\S+) (\S+) (SS|TT|FF) (-?[0-9]+\.[0-9])$")


def main():
    wanted = [tuple(item.split(":", 1)) for item in sys.argv[1:]]
    if not wanted or any(len(item) != 2 for item in wanted):
        sys.exit(__doc__)
    figures = {}
    for text in sys.stdin:
        match = LINE.match(text.strip())
        if not match:
            continue
        level, clock, corner, value = match.groups()
        if (level, clock, corner) in figures:
            print(f"arrival_table: {level} {clock} {corner} given twice", file=sys.stderr)
            return 1
        figures[(level, clock, corner)] = value
    rows = []
    for level, clock in wanted:
        missing = [corner for corner in CORNERS if (level, clock, corner) not in figures]
        if missing:
            print(f"arrival_table: {level} {clock} has no figure at {', '.join(missing)}", file=sys.stderr)
            return 1
        rows.append((level, clock, tuple(figures[(level, clock, corner)] for corner in CORNERS)))
    links = [row for row in rows if re.fullmatch(r"lnk_clk\d", row[1])]
    if len(links) > 1 and len({(level, values) for level, _, values in links}) == 1:
        first = rows.index(links[0])
        rows = [row for row in rows if row not in links]
        rows.insert(first, (links[0][0], f"lnk_clk0-{len(links) - 1}", links[0][2]))
    print("\n".join(table("Mean clock arrival at the registers in ps (scripts/mean_arrival.tcl)",
                          ("level", "clock") + CORNERS, (12, 11, 8, 8, 8),
                          [(level, clock) + values for level, clock, values in rows])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
