#!/usr/bin/env python3
# ============================================================================
# bench_models.py          Models of netlist cells that Liberty leaves out
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scan_shift"))
from scan_bench import ICG_MODEL, PHYSICAL_MODEL, read_masters  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--known", action="append", required=True, help="Verilog file with cell or RTL models")
    parser.add_argument("--models", required=True)
    arguments = parser.parse_args()

    known = set()
    for path in arguments.known:
        known.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))

    missing = []
    with open(arguments.models, "w") as models:
        for master in sorted(read_masters([arguments.netlist]) - known - {"module"}):
            if re.match(r"ICGx\w+_ASAP7_75t_\w+$", master):
                models.write(ICG_MODEL.format(name=master))
            elif re.match(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$", master):
                models.write(PHYSICAL_MODEL.format(name=master))
            else:
                missing.append(master)
    if missing:
        print(f"bench_models: no model for {', '.join(missing)}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
