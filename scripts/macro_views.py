#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# macro_views.py : run-time copies of the SRAM Liberty and LEF
# ----------------------------------------------------------------------------
"""Write the SRAM views that the flow reads into a build folder.

The Liberty copy loses the 0.04 ns max_transition on the address, mask and
data pins, which no standard cell meets; the constraints set the limit on the
macro pins instead. The LEF copy gives every input pin an antenna gate area,
which the kit's LEF lacks, so that antenna repair protects the nets into it.
"""

import argparse
import pathlib
import re
import sys

ANTENNA_GATE_AREA = 0.06


def strip_pin_slew(text):
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.match(r"\s*max_transition\s*:", line)]
    if len(lines) - len(kept) == 0:
        raise SystemExit("macro_views: no pin max_transition found in the Liberty view")
    return "".join(kept)


def add_antenna_area(text):
    out = []
    count = 0
    for line in text.splitlines(keepends=True):
        out.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"(\s*)", line).group(1)
            out.append(f"{indent}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;\n")
            count += 1
    if count == 0:
        raise SystemExit("macro_views: no input pin found in the LEF view")
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, type=pathlib.Path)
    parser.add_argument("--lef", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    lib_text = args.lib.read_text()
    lef_text = args.lef.read_text()
    (args.out / args.lib.name).write_text(strip_pin_slew(lib_text))
    (args.out / args.lef.name).write_text(add_antenna_area(lef_text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
