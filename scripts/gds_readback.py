#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_readback.py : read a hand-off GDS back and compare it with the die
# ----------------------------------------------------------------------------
"""Read a GDS with KLayout and fail unless it has one top cell of the
expected name whose extent, from its boundary shape and drawn layers, has
the die's size, and unless every SRAM cell named in it holds drawn shapes
(a merge that left a macro empty fails)."""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--macro", required=True, help="name of the SRAM cell")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"GDS READBACK FAIL: top cells {tops}, expected [{args.top}]")
        return 1
    top = layout.top_cell()
    box = top.dbbox()
    width, height = box.width(), box.height()
    print(f"GDS: top cell {args.top}, extent {width:.2f} x {height:.2f} um, "
          f"{layout.cells()} cells, {layout.layers()} layers")
    if abs(width - args.width) > 0.01 or abs(height - args.height) > 0.01:
        print(f"GDS READBACK FAIL: extent {width:.2f} x {height:.2f} um, die {args.width:.2f} x {args.height:.2f}")
        return 1

    macro = layout.cell(args.macro)
    if macro is None:
        print(f"GDS READBACK FAIL: no cell {args.macro}")
        return 1
    placed = sum(1 for inst in top.each_inst() if inst.cell.name == args.macro)
    if macro.bbox().empty() or placed == 0:
        print(f"GDS READBACK FAIL: {args.macro} is empty or not placed ({placed} placed)")
        return 1
    print(f"GDS: {placed} instances of {args.macro}, each {macro.dbbox().width():.2f} x "
          f"{macro.dbbox().height():.2f} um with drawn shapes")
    print(f"GDS READBACK PASS: {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
