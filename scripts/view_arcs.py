#!/usr/bin/env python3
# ============================================================================
# view_arcs.py             Worst port arcs of the top's hand-off views
# ============================================================================
"""Print, as reStructuredText, the worst timing arc of each port group of
the top's hand-off Liberty views at SS, TT and FF, in ps, and the input pins
that have no timing arc at any corner.

Usage: view_arcs.py HANDOFF_DIR

HANDOFF_DIR holds dirchk_top/ as `make handoff` writes it. For inputs the
figure is the greatest setup or hold constraint over the group's pins and
both edges; for outputs the greatest clock-to-output delay over both edges
at the 11.52 fF point of the load index. A missing view, a group without
an arc, a link input timed against another link's clock, a value that is
not a number or a table without the 11.52 fF point fails the run (exit 1).
"""
import re
import sys
from pathlib import Path

from rst_table import table

CORNERS = (("SS", "slow"), ("TT", "typ"), ("FF", "fast"))
LOAD_FF = 11.52

# (label, pin pattern, direction, clock pattern, timing type, arc name)
GROUPS = (
    ("lnkN_m2s_*, lnkN_s2m_*", r"lnk(\d)_(m2s|s2m)_", "input", r"lnk_clk(\d)", "hold_rising", "hold"),
    ("lnkN_m2s_*, lnkN_s2m_*", r"lnk(\d)_(m2s|s2m)_", "input", r"lnk_clk(\d)", "setup_rising", "setup"),
    ("ahb_* inputs", r"ahb_", "input", r"fab_clk", "hold_rising", "hold"),
    ("ahb_* inputs", r"ahb_", "input", r"fab_clk", "setup_rising", "setup"),
    ("ahb_* outputs", r"ahb_", "output", r"fab_clk", "rising_edge", "clock to output"),
    ("vrd_*", r"vrd_", "output", r"core_clk", "rising_edge", "clock to output"),
)

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', re.M)
TIMING = re.compile(r'timing\s*\(\s*\)\s*\{')
NUMBER = r'[-0-9.eE+]+'


class ViewError(Exception):
    pass


def numbers(text):
    try:
        return [float(value) for value in re.split(r'[\s,"]+', text.strip()) if value]
    except ValueError as error:
        raise ViewError(f"unparsed number list {text!r}") from error


def arcs_of(body):
    """[(related pin, timing type, {table: text})] of one pin's body."""
    found = []
    starts = [match.start() for match in TIMING.finditer(body)] + [len(body)]
    for start, end in zip(starts, starts[1:]):
        group = body[start:end]
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', group)
        kind = re.search(r'timing_type\s*:\s*(\w+)\s*;', group)
        if not kind:
            raise ViewError("timing group without timing_type")
        if not related and not kind.group(1).endswith("clock_tree_path"):
            raise ViewError(f"{kind.group(1)} timing group without related_pin")
        tables = {}
        inside = group[group.index("{") + 1:]
        for name, inner in re.findall(r'(\w+)\s*\(\s*\w*\s*\)\s*\{(.*?)\}', inside, re.S):
            tables[name] = inner
        found.append((related.group(1) if related else "", kind.group(1), tables))
    return found


def table_value(inner, output):
    values = re.search(r'values\s*\(\s*"([^)]*)"\s*\)', inner)
    if not values:
        raise ViewError("table without values")
    row = numbers(values.group(1))
    if not output:
        if len(row) != 1:
            raise ViewError("constraint that is not a scalar")
        return row[0]
    index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', inner)
    if not index:
        raise ViewError("delay table without index_1")
    loads = numbers(index.group(1))
    matches = [position for position, load in enumerate(loads) if abs(load - LOAD_FF) < 1e-3]
    if not matches or len(row) != len(loads):
        raise ViewError(f"delay table without the {LOAD_FF} fF point")
    return row[matches[0]]


def read_view(path):
    """{pin: (direction, [(related, type, tables)])}"""
    text = path.read_text(errors="replace")
    starts = [(match.start(), match.group(1)) for match in PIN.finditer(text)]
    pins = {}
    for position, (start, name) in enumerate(starts):
        end = starts[position + 1][0] if position + 1 < len(starts) else len(text)
        body = text[start:end]
        direction = re.search(r'direction\s*:\s*(\w+)\s*;', body)
        if not direction:
            raise ViewError(f"pin {name} without direction")
        try:
            pins[name] = (direction.group(1), arcs_of(body))
        except ViewError as error:
            raise ViewError(f"pin {name}: {error}") from error
    if not pins:
        raise ViewError("no pin")
    return pins


def worst(pins, group):
    label, pin_pattern, direction, clock_pattern, kind, _ = group
    output = direction == "output"
    best = None
    for name, (pin_direction, arcs) in pins.items():
        pin_match = re.match(pin_pattern, name)
        if not pin_match or pin_direction != direction:
            continue
        for related, arc_kind, tables in arcs:
            clock_match = re.fullmatch(clock_pattern, related)
            if arc_kind != kind or not clock_match:
                continue
            if clock_match.groups() and clock_match.group(1) != pin_match.group(1):
                raise ViewError(f"{name} is timed against {related}")
            names = ("cell_rise", "cell_fall") if output else ("rise_constraint", "fall_constraint")
            for table in names:
                if table not in tables:
                    raise ViewError(f"{name}: {kind} arc to {related} without {table}")
                try:
                    value = table_value(tables[table], output)
                except ViewError as error:
                    raise ViewError(f"{name}: {table}: {error}") from error
                best = value if best is None else max(best, value)
    if best is None:
        raise ViewError(f"no {kind} arc for {label}")
    return best


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    root = Path(sys.argv[1]) / "dirchk_top"
    figures = {}
    unarced = None
    for tag, corner in CORNERS:
        view = root / f"dirchk_top_{corner}.lib"
        if not view.is_file():
            print(f"view_arcs: {view} is missing", file=sys.stderr)
            return 1
        try:
            pins = read_view(view)
            for number, group in enumerate(GROUPS):
                figures.setdefault(number, {})[tag] = worst(pins, group)
        except ViewError as error:
            print(f"view_arcs: {view}: {error}", file=sys.stderr)
            return 1
        bare = {name for name, (direction, arcs) in pins.items()
                if direction == "input" and not arcs and name not in ("VDD", "VSS")}
        unarced = bare if unarced is None else unarced & bare
    rows = []
    for number, (label, _, _, clock, _, arc) in enumerate(GROUPS):
        clock = "lnk_clkN" if clock.startswith("lnk") else clock
        rows.append((label, clock, arc) + tuple(f"{figures[number][tag]:.1f}" for tag, _ in CORNERS))
    print("\n".join(table("Worst arcs of the top's views in ps (scripts/view_arcs.py)",
                          ("ports", "clock", "arc", "SS", "TT", "FF"), (28, 9, 21, 8, 8, 8), rows)))
    print()
    print(f"Input pins without a timing arc at any corner ({len(unarced)}):")
    print()
    buses = {}
    for name in unarced:
        match = re.fullmatch(r'(.+)\[(\d+)\]', name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            buses.setdefault(name, [])
    for bus in sorted(buses):
        bits = sorted(buses[bus])
        if not bits:
            print(f"* {bus}")
            continue
        ranges, low = [], bits[0]
        for previous, bit in zip(bits, bits[1:] + [None]):
            if bit != previous + 1 if bit is not None else True:
                ranges.append(f"{previous}:{low}" if previous != low else f"{low}")
                low = bit
        print(f"* {bus}[{', '.join(reversed(ranges))}]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
