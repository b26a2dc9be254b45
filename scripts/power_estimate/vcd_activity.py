#!/usr/bin/env python3
# ============================================================================
# vcd_activity.py          Net activity of one level from a VCD
# ============================================================================
"""Reads the VCD of a simulation with the level's netlist in place, and
writes the toggle density (transitions per second) and duty of every
netlist net found in the dumped scope as set_power_activity commands on the
net's driver pin.

Exits 1 on a VCD line it cannot read, and when less than --minimum of the
netlist's nets (clock nets included) are matched.
"""
import argparse
import re
import sys
from pathlib import Path

TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def fail(text):
    print(f"vcd_activity: {text}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    """A Verilog name without its escape, as the VCD and OpenSTA see it."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def bits(name, range_text):
    """Bit names of a declaration, most significant first."""
    if not range_text:
        return [name]
    msb, lsb = (int(value) for value in re.findall(r"-?\d+", range_text))
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# ---------------------------------------------------------------- Verilog
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def port_directions(paths):
    """Module name -> {port: direction} of every model file."""
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            ports = {}
            direction = None
            # ANSI header items and body declarations alike; a bare name
            # continues the list of the declaration before it
            for piece in re.split(r"[;,()]", match.group(2)):
                found = re.match(r"\s*(input|output|inout)\b(.*)$", piece, re.S)
                if found:
                    direction = found.group(1)
                    piece = found.group(2)
                elif not re.fullmatch(r"\s*[A-Za-z_]\w*\s*", piece):
                    direction = None
                if direction is None:
                    continue
                names = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", piece))
                names = [name for name in names if name not in ("wire", "reg", "logic", "signed", "var")]
                if names:
                    ports[names[-1]] = direction
            modules[match.group(1)] = ports
    return modules


def read_netlist(path, module):
    """Nets of a structural module (bit names) and their drivers."""
    text = strip_comments(Path(path).read_text())
    found = re.search(rf"\bmodule\s+{re.escape(module)}\b(.*?)\bendmodule\b", text, re.S)
    if not found:
        fail(f"module {module} not in {path}")
    nets = []
    inputs = []
    instances = []
    assigns = []
    for statement in found.group(1).split(";"):
        statement = statement.strip()
        if not statement or statement.startswith("("):
            continue
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout", "wire"):
            declared = re.match(r"\w+\s*(\[[^\]]*\])?\s*(.*)$", statement, re.S)
            for name in re.findall(IDENTIFIER, declared.group(2) + " "):
                names = bits(plain(name), declared.group(1))
                nets += names
                if word == "input":
                    inputs += names
        elif word == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            assigns.append((plain(left), plain(right)))
        else:
            match = re.match(rf"(\w+)\s+({IDENTIFIER})\s*\((.*)\)$", statement, re.S)
            if not match:
                fail(f"unread statement in {path}: {statement[:80]}")
            master, name, body = match.groups()
            pins = []
            for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", body):
                connection = connection.strip()
                if connection.startswith("{"):
                    parts = [plain(part) for part in re.findall(rf"{IDENTIFIER}(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+",
                                                                  connection[1:-1])]
                elif connection:
                    parts = [plain(connection)]
                else:
                    parts = []
                pins.append((pin, parts))
            instances.append((master, plain(name), pins))
    return nets, inputs, instances, assigns


def drivers(inputs, instances, assigns, directions):
    """Net -> ("port", name) or ("pin", instance/pin)."""
    driven = {name: ("port", name) for name in inputs}
    for master, name, pins in instances:
        ports = directions.get(master)
        if ports is None:
            fail(f"no model gives the pins of {master}")
        for pin, parts in pins:
            if pin not in ports:
                fail(f"{master} has no pin {pin}")
            if ports[pin] != "output" or not parts:
                continue
            if len(parts) == 1:
                targets = [(parts[0], f"{name}/{pin}")]
            else:
                # a concatenation lists a bus pin from its most significant bit
                targets = [(part, f"{name}/{pin}[{len(parts) - 1 - index}]") for index, part in enumerate(parts)]
            for net, pin_name in targets:
                driven[re.sub(r"\s+", "", net)] = ("pin", pin_name)
    for left, right in assigns:
        if right in driven:
            driven[left] = driven[right]
    return driven


# ---------------------------------------------------------------- VCD
def read_vcd(path, scope):
    """Name -> (transitions, time high) for the scope's variables, and the
    simulated time in seconds."""
    wanted = scope.split(".")
    stack = []
    codes = {}       # code -> [names of its bits, msb first]
    declared = set()
    unit = None
    state = {}
    toggles = {}
    high = {}
    since = {}
    now = 0
    with open(path) as handle:
        # header
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                if len(words) < 6 or words[-1] != "$end":
                    fail(f"line {number}: unread variable {line.strip()[:80]}")
                declared.add(words[3])
                if stack == wanted:
                    size = int(words[2])
                    name = words[4]
                    range_text = words[5] if len(words) > 6 and words[5].startswith("[") else ""
                    if size == 1:
                        names = [name + range_text] if range_text and ":" not in range_text else [name]
                    else:
                        names = bits(name, range_text)
                        if len(names) != size:
                            fail(f"line {number}: width {size} against range {range_text}")
                    codes.setdefault(words[3], []).append(names)
            elif words[0] == "$timescale":
                text = " ".join(words[1:])
                while "$end" not in text:
                    text += " " + next(handle).strip()
                found = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text.replace("$timescale", "").strip())
                if not found:
                    fail(f"line {number}: unread timescale {text}")
                unit = int(found.group(1)) * TIME_UNITS[found.group(2)]
            elif words[0] == "$enddefinitions":
                break
            elif words[0].startswith("$"):
                while "$end" not in line:
                    line = next(handle)
            else:
                fail(f"line {number}: unread header line {line.strip()[:80]}")
        if unit is None:
            fail("no timescale in the VCD")
        if not codes:
            fail(f"scope {scope} has no variables in the VCD")
        widths = {code: len(groups[0]) for code, groups in codes.items()}
        # state, transitions, time high, last rise
        single = {code: ["x", 0, 0, 0] for code, width in widths.items() if width == 1}
        for code, width in widths.items():
            state[code] = "x" * width
            toggles[code] = [0] * width
            high[code] = [0] * width
            since[code] = [0] * width

        def change(code, value):
            if code not in declared:
                fail(f"line {number}: unread change {line[:80]}")
            if code not in state:
                return
            width = widths[code]
            if len(value) < width:
                value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
            old = state[code]
            if old == value:
                return
            for index in range(width):
                before = old[index]
                after = value[index]
                if before == after:
                    continue
                if before == "1":
                    high[code][index] += now - since[code][index]
                if after == "1":
                    since[code][index] = now
                if before in "01" and after in "01":
                    toggles[code][index] += 1
            state[code] = value

        # value changes
        for number, line in enumerate(handle, number + 1):
            line = line.strip()
            if not line:
                continue
            first = line[0]
            if first == "#":
                try:
                    at = int(line[1:])
                except ValueError:
                    fail(f"line {number}: unread time {line[:80]}")
                if at < now:
                    fail(f"line {number}: time goes back")
                now = at
            elif first in "01xzXZ":
                # one-bit variables are most of the file
                entry = single.get(line[1:])
                if entry is None:
                    change(line[1:], first.lower())
                    continue
                value = first if first in "01" else first.lower()
                before = entry[0]
                if before != value:
                    if before == "1":
                        entry[2] += now - entry[3]
                    if value == "1":
                        entry[3] = now
                    if before in "01" and value in "01":
                        entry[1] += 1
                    entry[0] = value
            elif first in "bB":
                value, _, code = line[1:].partition(" ")
                if not code or not re.fullmatch(r"[01xzXZ]+", value):
                    fail(f"line {number}: unread change {line[:80]}")
                change(code.strip(), value.lower())
            elif first in "rR":
                fail(f"line {number}: real values are not read: {line[:80]}")
            elif first == "$":
                if line.split()[0] not in ("$dumpvars", "$dumpon", "$dumpoff", "$dumpall", "$end", "$comment"):
                    fail(f"line {number}: unread keyword {line[:80]}")
            else:
                fail(f"line {number}: unread line {line[:80]}")
    if now <= 0:
        fail("the VCD covers no time")
    for code, (value, count, time_high, rise) in single.items():
        state[code] = value
        toggles[code][0] = count
        high[code][0] = time_high
        since[code][0] = rise
    result = {}
    for code, groups in codes.items():
        for index in range(widths[code]):
            time_high = high[code][index] + (now - since[code][index] if state[code][index] == "1" else 0)
            for names in groups:
                result[names[index]] = (toggles[code][index], time_high)
    return result, now * unit, now


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--models", action="append", required=True, help="Verilog file with cell or RTL models")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the level's instance in the VCD, dot separated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--minimum", type=float, default=0.95, help="share of nets that must be matched")
    arguments = parser.parse_args()

    nets, inputs, instances, assigns = read_netlist(arguments.netlist, arguments.module)
    driven = drivers(inputs, instances, assigns, port_directions(arguments.models))
    dumped, seconds, ticks = read_vcd(arguments.vcd, arguments.scope)

    lines = [
        "# activity of the level's nets over the whole simulated time",
        "set seconds_per_unit [sta::time_ui_sta 1.0]",
        "",
    ]
    matched = 0
    unmatched = []
    undriven = 0
    for net in nets:
        if net not in dumped:
            unmatched.append(net)
            continue
        matched += 1
        if net not in driven:
            undriven += 1
            continue
        toggles, time_high = dumped[net]
        density = toggles / seconds
        duty = time_high / ticks
        kind, name = driven[net]
        option = "-input_ports" if kind == "port" else "-pins"
        lines.append(f"set_power_activity {option} [get_{'ports' if kind == 'port' else 'pins'} {{{name}}}] "
                     f"-density [expr {{{density:.6g} * $seconds_per_unit}}] -duty {duty:.6f}")
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    share = matched / len(nets) if nets else 0.0
    print(f"vcd_activity: {matched} of {len(nets)} nets matched ({100 * share:.1f} %), "
          f"{undriven} of them without a driver, {seconds * 1e6:.3f} us simulated")
    if unmatched:
        print(f"vcd_activity: unmatched, as {unmatched[:5]}")
    if share < arguments.minimum:
        fail(f"only {100 * share:.1f} % of the nets matched, {100 * arguments.minimum:.0f} % needed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
