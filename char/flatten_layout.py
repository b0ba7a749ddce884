#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# flatten_layout.py : the SRAM layout, flat, for capacitance extraction
# ----------------------------------------------------------------------------
"""Flatten the macro's GDS with the labels of the cells below its top removed,
so that like-named labels of different cells join no nets. The output of each
input flip-flop gets a label of its own (dffq_N), which names that net for
the capture runs and changes no device or capacitor."""

import argparse
import sys

import klayout.db as db

FLOP = "sky130_fd_bd_sram__openram_dff"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--labels", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.top)
    flop = layout.cell(FLOP)
    if cell is None or flop is None:
        sys.exit(f"{args.gds} lacks {args.top} or {FLOP}")

    # Output label of the flip-flop cell
    output = [(index, shape.text) for index in layout.layer_indexes()
              for shape in flop.shapes(index).each(db.Shapes.STexts) if shape.text.string == "Q"]
    if not output:
        sys.exit(f"{FLOP} has no label Q")
    layer, text = output[0]

    places = []
    instances = cell.begin_instances_rec()
    while not instances.at_end():
        if instances.inst_cell().cell_index() == flop.cell_index():
            places.append((instances.trans() * instances.inst_trans()) * db.Point(text.x, text.y))
        instances.next()

    for index in cell.called_cells():
        for layer_index in layout.layer_indexes():
            layout.cell(index).shapes(layer_index).clear(db.Shapes.STexts)
    cell.flatten(True)

    places.sort(key=lambda point: (point.x, point.y))
    with open(args.labels, "w") as labels:
        for number, point in enumerate(places):
            cell.shapes(layer).insert(db.Text(f"dffq_{number}", db.Trans(point)))
            labels.write(f"dffq_{number} {point.x / 1000:.3f} {point.y / 1000:.3f}\n")
    cell.name = "sram_flat"
    options = db.SaveLayoutOptions()
    options.select_cell(cell.cell_index())
    layout.write(args.output, options)
    print(f"{args.output}: {len(places)} flip-flop outputs labelled")


if __name__ == "__main__":
    main()
