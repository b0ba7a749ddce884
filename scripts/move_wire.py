#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# move_wire.py : copy of a DEF with one wire of a layer moved
# ----------------------------------------------------------------------------
"""Writes a copy of a DEF in which the first straight wire of a layer in the
NETS section lies one step further along x, as a bad input for the mask
comparison of route_diff.py."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="met4")
    parser.add_argument("--step", type=int, default=460, help="database units")
    args = parser.parse_args()

    pattern = re.compile(r"((?:ROUTED|NEW) " + re.escape(args.layer) + r" \( )(\d+)( \d+ \) \( \* \d+ \))")
    in_nets = False
    moved = None
    with open(args.def_file) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if in_nets and moved is None:
                match = pattern.search(line)
                if match:
                    x = int(match.group(2)) + args.step
                    line = line[:match.start(2)] + str(x) + line[match.end(2):]
                    moved = match.group(0)
            target.write(line)
    if moved is None:
        print(f"FAIL no straight {args.layer} wire found")
        return 1
    print(f"moved {moved} by {args.step} along x")
    return 0


if __name__ == "__main__":
    sys.exit(main())
