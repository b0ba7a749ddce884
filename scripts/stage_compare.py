#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stage_compare.py : path classes of a released database and its SRAM stage
# ----------------------------------------------------------------------------
"""Print one RST table of worst slack by path class, setup at the slow corner
and hold at the fast one, before and after the SRAM stage, and one of the
worst read of each SRAM at the slow corner, from what make read-reach writes
for both configurations."""

import argparse
import csv
import json
import sys
from pathlib import Path

ROWS = {"SRAM read data valid (setup)": "SRAM read data (valid, lost)",
        "SRAM read data lost (hold)": "SRAM read data (valid, lost)",
        "SRAM input setup": "SRAM inputs", "SRAM input hold": "SRAM inputs"}
COLUMNS = [("ss_100C_1v60", "setup"), ("ff_n40C_1v95", "hold")]


def load(path):
    if not path.exists():
        sys.exit(f"FAIL {path} is missing")
    rows = {}
    with path.open() as handle:
        for row in csv.DictReader(handle):
            if set(row) != {"class", "check", "endpoints", "slack", "failing", "tns"}:
                sys.exit(f"FAIL {path}: unexpected columns {sorted(row)}")
            rows[(ROWS.get(row["class"], row["class"]), row["check"])] = row
    if not rows:
        sys.exit(f"FAIL {path} holds no class")
    return rows


def cell(rows, name, check):
    row = rows.get((name, check))
    if row is None or row["slack"] in ("", "-"):
        return "--"
    return f"{float(row['slack']):+.3f}"


def reads(path):
    if not path.exists():
        sys.exit(f"FAIL {path} is missing")
    worst = {}
    for check in json.loads(path.read_text())["checks"]:
        sram = check["startpoint"].rsplit("/", 1)[0]
        worst[sram] = min(worst.get(sram, 1.0), check["slack"] * 1e9)
    if not worst:
        sys.exit(f"FAIL {path} holds no read path")
    return worst


def table(header, lines):
    widths = [max(len(row[i]) for row in [header] + lines) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    print(" ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in lines:
        print(" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="build/reach/CONFIG of the released database")
    parser.add_argument("after", help="build/reach/CONFIG of its stage")
    parser.add_argument("--prefix", default="ocv", help="run name before the corner (ocv: SRAM at 5%%)")
    args = parser.parse_args()
    tables = {(side, corner): load(Path(folder) / f"{args.prefix}_{corner}.csv")
              for side, folder in (("before", args.before), ("after", args.after))
              for corner, _ in COLUMNS}
    classes = []
    for rows in tables.values():
        for name, _ in rows:
            if name not in classes:
                classes.append(name)
    header = ["Class"] + [f"{'ss setup' if corner.startswith('ss') else 'ff hold'} {side}"
                          for corner, _ in COLUMNS for side in ("before", "after")]
    lines = [[name] + [cell(tables[(side, corner)], name, check) for corner, check in COLUMNS
                       for side in ("before", "after")] for name in classes]
    table(header, lines)
    print()
    before = reads(Path(args.before) / f"{args.prefix}_ss_100C_1v60.read_max.json")
    after = reads(Path(args.after) / f"{args.prefix}_ss_100C_1v60.read_max.json")
    table(["SRAM", "read setup before", "read setup after"],
          [[name, f"{before[name]:+.3f}", f"{after[name]:+.3f}" if name in after else "--"] for name in sorted(before)])


if __name__ == "__main__":
    main()
