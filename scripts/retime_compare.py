#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# retime_compare.py : path classes before and after the SRAM views
# ----------------------------------------------------------------------------
"""Print one RST table of worst slack by path class, with the kit's view and
the project's, at the slow and fast corners, from make retime-classes."""

import argparse
import csv
import sys
from pathlib import Path

ROWS = {"SRAM read data valid (setup)": "SRAM read data (valid, lost)", "SRAM read data lost (hold)": "SRAM read data (valid, lost)",
        "SRAM input setup": "SRAM inputs", "SRAM input hold": "SRAM inputs"}
COLUMNS = [("ss_100C_1v60", "setup"), ("ss_100C_1v60", "hold"), ("ff_n40C_1v95", "setup"), ("ff_n40C_1v95", "hold")]


def load(path):
    if not path.exists():
        sys.exit(f"{path} is missing")
    rows = {}
    with path.open() as handle:
        for row in csv.DictReader(handle):
            rows[(ROWS.get(row["class"], row["class"]), row["check"])] = row
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="build/retime/CONFIG")
    args = parser.parse_args()
    folder = Path(args.folder)
    tables = {(views, corner): load(folder / f"{views}_{corner}.csv") for views in ("kit", "project")
              for corner in ("ss_100C_1v60", "ff_n40C_1v95")}
    classes = []
    for rows in tables.values():
        for name, _ in rows:
            if name not in classes:
                classes.append(name)
    header = ["Class"] + [f"{'ss' if c.startswith('ss') else 'ff'} {check}" for c, check in COLUMNS]
    lines = []
    for name in classes:
        cells = [name]
        for corner, check in COLUMNS:
            before = tables[("kit", corner)].get((name, check))
            after = tables[("project", corner)].get((name, check))
            if not before and not after:
                cells.append("--")
                continue
            text = lambda row: "--" if not row or row["slack"] in ("", "-") else f"{float(row['slack']):+.3f}"
            cells.append(f"{text(before)} / {text(after)}")
        lines.append(cells)
    widths = [max(len(row[k]) for row in lines + [header]) for k in range(len(header))]
    rule = "   " + " ".join("=" * w for w in widths)
    print(rule)
    print("   " + " ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in lines:
        print("   " + " ".join(c.ljust(w) for c, w in zip(row, widths)))
    print(rule)
    failing = [(name, corner, check) for (views, corner), rows in tables.items() if views == "project"
               for (name, check), row in rows.items() if int(row["failing"] or 0) > 0]
    for name, corner, check in failing:
        print(f"MISS {name} {check} at {corner}")


if __name__ == "__main__":
    main()
