#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# short_view.py : a copy of a view with its read-valid arc scaled
# ----------------------------------------------------------------------------
"""Write a copy of an SRAM view whose read-data-valid delays (the falling-edge
arc of dout1, the only read arc that the views carry) are scaled by a factor:
the failing case of the re-simulation check."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view")
    parser.add_argument("factor", type=float)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    text = Path(args.view).read_text()
    count = 0

    def scale_group(match):
        nonlocal count
        group = match.group(0)
        if "timing_type : falling_edge" not in group:
            return group

        def scale_table(table):
            nonlocal count
            count += 1
            return re.sub(r"-?\d+\.\d+", lambda n: f"{float(n.group(0)) * args.factor:.4f}", table.group(0))
        return re.sub(r"cell_(rise|fall)\(read_table\) \{\s*values\([^)]*\);", scale_table, group)

    text = re.sub(r"timing \(\) \{.*?\n                \}\n", scale_group, text, flags=re.S)
    if count != 2:
        sys.exit(f"found {count} read-valid tables in {args.view}, not 2")
    Path(args.output).write_text(text)
    print(f"{args.output}: read-valid delays scaled by {args.factor}")


if __name__ == "__main__":
    main()
