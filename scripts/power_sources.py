#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_sources.py : supply feed points at the met5 strap ends
# ----------------------------------------------------------------------------
"""Write the sign-off feed points of each supply net from a routed DEF.

The chip grid joins the block at the ends of its met5 straps on the west and
east edges, so every strap that reaches either edge gets a feed point there,
half a strap width inside the die. The output is committed as
signoff/LEVEL.supplies.toml, and the build compares its own copy with it.
"""

import argparse
import re
import sys

LAYER = "met5"
NETS = ("VDD", "VSS")

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    units = None
    die = None
    wires = {net: [] for net in NETS}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                coords = [int(value) for value in re.findall(r"-?\d+", text)]
                die = coords[:4]
            elif text.startswith("SPECIALNETS"):
                in_special = True
            elif text.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special and text.startswith("- "):
                net = text.split()[1]
            elif in_special and net in wires:
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+(.*)", text)
                if not match or match.group(1) != LAYER:
                    continue
                points = POINT.findall(match.group(3))
                if len(points) != 2:
                    continue
                (x1, y1), (x2, y2) = points
                y2 = y1 if y2 == "*" else y2
                x2 = x1 if x2 == "*" else x2
                if y1 != y2:
                    continue
                wires[net].append((int(match.group(2)), int(x1), int(x2), int(y1)))
    if units is None or die is None:
        sys.exit(f"power_sources: {path} has no UNITS or DIEAREA")
    return units, die, wires


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--name", default="dfp.supplies.toml", help="name of the committed file")
    args = parser.parse_args()

    units, die, wires = read_def(args.def_file)
    west, east = die[0], die[2]
    lines = [
        "# " + "-" * 76,
        f"# {args.name} : supply feed points, written by scripts/power_sources.py",
        "# " + "-" * 76,
        "",
        "[power]",
    ]
    for net in NETS:
        points = []
        for width, x1, x2, y in sorted(wires[net], key=lambda wire: wire[3]):
            left, right = min(x1, x2), max(x1, x2)
            inset = width // 2
            if left <= west:
                points.append((west + inset, y))
            if right >= east:
                points.append((east - inset, y))
        sides = {x for x, _ in points}
        if len(sides) < 2:
            sys.exit(f"power_sources: {net} has no {LAYER} strap ending on both the west and east edges")
        lines.append(f"sources.{net} = [")
        for y in sorted({y for _, y in points}):
            ends = [f'["{LAYER}", {x / units:8.3f}, {y / units:8.3f}]' for x, at in points if at == y]
            lines.append("    " + ", ".join(ends) + ",")
        lines.append("]")
        print(f"power_sources: {net} fed at {len(points)} strap ends")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
