#!/usr/bin/env python3
# ============================================================================
# scan_bench.py            Shift bench for one level's stitched netlist
# ============================================================================

import argparse
import json
import re
import sys

PATTERN_BITS = 48

ICG_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;
  reg    enable;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;
endmodule
"""

PHYSICAL_MODEL = """module {name} ();
endmodule
"""


def fail(message):
    print(f"note: {message}")
    print("CHECK scan_bench 1 <=0 FAIL")
    sys.exit(1)


def read_ports(netlists, top):
    header = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;")
    for path in netlists:
        text = open(path).read()
        match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
        if not match:
            continue
        ports = []
        for line in match.group(1).splitlines():
            found = header.match(line)
            if found:
                direction, msb, lsb, name = found.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                ports.append((direction, name, width))
        return ports
    fail(f"module {top} is in none of the netlists")


def read_masters(netlists):
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(")
    masters = set()
    for path in netlists:
        for line in open(path):
            found = instance.match(line)
            if found:
                masters.add(found.group(1))
    return masters


def bit_index(name, port):
    found = re.fullmatch(rf"{port}(?:\[(\d+)\])?", name)
    if not found:
        fail(f"chain port {name} is not a bit of {port}")
    return int(found.group(1) or 0)


# Each chain gets its own pseudo-random pattern, so a chain that is longer,
# shorter or crossed with another one misses some bit of it.
def pattern(seed):
    state = (seed * 2654435761 + 0x5A5A) & 0xFFFFFFFF or 1
    bits = 0
    for index in range(PATTERN_BITS):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        bits |= (state & 1) << index
    return bits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", action="append", required=True,
                        help="chain list, with @OFFSET to move its port bits")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--known", required=True, help="cell models made from Liberty")
    arguments = parser.parse_args()

    ports = read_ports(arguments.netlist, arguments.top)
    widths = {name: width for direction, name, width in ports}
    for name in ("scan_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if name not in widths:
            fail(f"{arguments.top} has no port {name}")

    # ------------------------------------------------------------ chains
    chains = []
    for entry in arguments.chains:
        path, _, offset = entry.partition("@")
        try:
            listed = json.load(open(path))["chains"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"chain list {path} unreadable: {error}")
        for chain in listed:
            if not isinstance(chain.get("inverting"), bool):
                fail(f"chain {chain.get('chain')} of {path} does not say whether it inverts")
            chains.append({
                "name": f"{path}:{chain['chain']}",
                "in": bit_index(chain["scan_in"], "scan_in") + int(offset or 0),
                "out": bit_index(chain["scan_out"], "scan_out") + int(offset or 0),
                "length": int(chain["length"]),
                "inverting": bool(chain["inverting"]),
            })
    if not chains:
        fail("no chains listed")
    covered = {chain["out"] for chain in chains}
    untested = [bit for bit in range(widths["scan_out"]) if bit not in covered]
    if len(covered) != len(chains):
        fail("two chains share a scan output")

    # ------------------------------------------------------------ models
    known = set(re.findall(r"^module\s+(\w+)", open(arguments.known).read(), re.M))
    with open(arguments.models, "w") as models:
        for master in sorted(read_masters(arguments.netlist) - known):
            if re.match(r"ICGx\w+_ASAP7_75t_\w+$", master):
                models.write(ICG_MODEL.format(name=master))
            elif re.match(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$", master):
                models.write(PHYSICAL_MODEL.format(name=master))

    # ------------------------------------------------------------ bench
    cycles = max(chain["length"] for chain in chains) + PATTERN_BITS + 2
    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            value = "1'b1" if name in ("scan_en", "test_mode") else "'0"
            lines.append(f"  reg  {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
    connections = ",\n".join(f"    .{name} ({name})" for _, name, _ in ports)
    lines += ["", f"  {arguments.top} dut (", connections, "  );", ""]

    lines += [
        f"  localparam int CHAINS  = {len(chains)};",
        f"  localparam int PATTERN = {PATTERN_BITS};",
        f"  localparam int CYCLES  = {cycles};",
        "",
        "  int               length    [CHAINS];",
        "  int               in_bit    [CHAINS];",
        "  int               out_bit   [CHAINS];",
        "  bit               inverting [CHAINS];",
        "  bit [PATTERN-1:0] pattern   [CHAINS];",
        "  int               misses    [CHAINS];",
        "  int               first     [CHAINS];",
        "",
        "  initial begin",
    ]
    for index, chain in enumerate(chains):
        lines.append(f"    length[{index}] = {chain['length']}; in_bit[{index}] = {chain['in']}; "
                     f"out_bit[{index}] = {chain['out']}; inverting[{index}] = {int(chain['inverting'])}; "
                     f"pattern[{index}] = {PATTERN_BITS}'h{pattern(index + 1):012x};")
    lines += ["  end", ""]

    lines += [
        "  always #5 scan_clk = ~scan_clk;",
        "",
        "  // The pattern enters on falling edges, and every chain output is read",
        "  // at the falling edge after the rising edge that should deliver a bit.",
        "  initial begin",
        "    int failing;",
        "    int offset;",
        "    bit expected;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      misses[c] = 0;",
        "      first[c] = -1;",
        "      scan_in[in_bit[c]] = pattern[c][0];",
        "    end",
        "    for (int n = 1; n <= CYCLES; n++) begin",
        "      @(negedge scan_clk);",
        "      for (int c = 0; c < CHAINS; c++) begin",
        "        offset = n - length[c];",
        "        if (offset >= 0 && offset < PATTERN) begin",
        "          expected = pattern[c][offset] ^ (inverting[c] & length[c][0]);",
        "          if (scan_out[out_bit[c]] !== expected) begin",
        "            misses[c]++;",
        "            if (first[c] < 0)",
        "              first[c] = offset;",
        "          end",
        "        end",
        "        scan_in[in_bit[c]] = n < PATTERN ? pattern[c][n] : 1'b0;",
        "      end",
        "    end",
        "    failing = 0;",
        "    for (int c = 0; c < CHAINS; c++) begin",
        "      if (misses[c]) begin",
        "        failing++;",
        "        $display(\"note: chain on scan_out[%0d], %0d flops: %0d of %0d bits wrong, first at bit %0d\",",
        "                 out_bit[c], length[c], misses[c], PATTERN, first[c]);",
        "      end",
        "    end",
        "    $display(\"note: %0d chains shifted for %0d cycles\", CHAINS, CYCLES);",
        "    $display(\"CHECK scan_chains_failing %0d <=0 %s\", failing, failing ? \"FAIL\" : \"PASS\");",
        f"    $display(\"CHECK scan_outputs_without_chain {len(untested)} <=0 {'FAIL' if untested else 'PASS'}\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(arguments.bench, "w") as bench:
        bench.write("\n".join(lines) + "\n")
    if untested:
        print(f"note: scan_out bits without a listed chain: {untested}")


if __name__ == "__main__":
    main()
