#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_netlist.py : copy of a netlist with one gate's function changed
# ----------------------------------------------------------------------------
"""Write a copy of a gate-level netlist in which the first instance of one
cell becomes another cell with the same pins, for checks that must fail."""

import argparse
import pathlib
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--cell", default="sky130_fd_sc_hd__nand2_1")
    parser.add_argument("--into", default="sky130_fd_sc_hd__nor2_1")
    args = parser.parse_args()

    text = args.netlist.read_text()
    pattern = re.compile(r"^(\s*)" + re.escape(args.cell) + r"(\s+)(\S+)", re.MULTILINE)
    found = pattern.search(text)
    if found is None:
        raise SystemExit(f"break_netlist: no instance of {args.cell} in {args.netlist}")

    start, end = found.span()
    changed = f"{found.group(1)}{args.into}{found.group(2)}{found.group(3)}"
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text[:start] + changed + text[end:])
    print(f"break_netlist: {found.group(3)} changed from {args.cell} to {args.into}")


if __name__ == "__main__":
    main()
