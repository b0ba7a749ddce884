#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_pins.py : port shapes of the top cell drawn as metal
# ----------------------------------------------------------------------------
"""Copy the top cell's pin shapes (datatype 16) to the drawing datatype (20).

The flow streams the block's ports on the pin datatype alone, so the metal
under each port is missing for the DRC deck and for a level that joins the
block from above.
"""

import argparse
import sys

import klayout.db as db

# li1 and met1 to met5
PIN_LAYERS = (67, 68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--in", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_pins: no cell {args.top} in {args.source}")

    copied = 0
    for layer in PIN_LAYERS:
        pins = layout.find_layer(layer, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(layer, DRAWING_DATATYPE)
        for shape in top.shapes(pins).each():
            if shape.is_text():
                continue
            top.shapes(drawing).insert(shape)
            copied += 1
    if copied == 0:
        sys.exit(f"gds_pins: {args.top} has no pin shapes on datatype {PIN_DATATYPE}")

    layout.write(args.out)
    print(f"gds_pins: {copied} pin shapes of {args.top} copied to datatype {DRAWING_DATATYPE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
