#!/usr/bin/env python3
"""Layout drawn from an abstract for the read-back's own test."""

import argparse
import importlib.util
import sys
from pathlib import Path

import klayout.db as db

SIDES = ("west", "south", "east", "north")


def load_check():
    """Import the layout read-back for its LEF and layer map readers"""
    spec = importlib.util.spec_from_file_location("readback_layout", Path(__file__).with_name("readback_layout.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract to draw")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--layer-map", required=True, help="the platform's stream layer map")
    parser.add_argument("--layer-properties", required=True, help="the platform's KLayout layer properties")
    parser.add_argument("--out", required=True, help="the GDS to write")
    parser.add_argument("--overhang", nargs=3, metavar=("LAYER/DATATYPE", "SIDE", "UM"),
                        help="put one shape this far past one side of the outline, two cells down")
    parser.add_argument("--empty", action="store_true", help="write the top cell without any shape")
    parser.add_argument("--empty-block", action="store_true", help="leave the placed block without any shape")
    args = parser.parse_args()

    check = load_check()
    outline, pins = check.read_lef(args.lef, args.cell)
    layers = check.read_layer_map(args.layer_map)
    boundary = check.read_boundary_layer(args.layer_properties)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.cell)
    if args.empty:
        layout.write(args.out)
        print(f"readback_layout_case: {args.out} with an empty {args.cell}")
        return

    # Draw the outline, pin shapes and labels of the abstract
    top.shapes(layout.layer(*boundary)).insert(db.DBox(*outline))
    for name, (use, rects) in pins.items():
        for layer, rect in rects:
            shape_layer, text_layer = layers[layer]
            top.shapes(layout.layer(*shape_layer)).insert(db.DBox(*rect))
            centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
            top.shapes(layout.layer(*text_layer)).insert(db.DText(name, db.DTrans(db.DVector(*centre))))

    # Place a cell row at the bottom and a mirrored one at the top
    # Its well and rails end exactly on the outline's west and east sides.
    x0, y0, x1, y1 = outline
    row = layout.create_cell("case_row")
    row.shapes(layout.layer(31, 0)).insert(db.DBox(0, 1.8, x1 - x0, 3.78))
    row.shapes(layout.layer(8, 0)).insert(db.DBox(0, 0, x1 - x0, 0.3))
    top.insert(db.DCellInstArray(row.cell_index(), db.DTrans(db.DVector(x0, y0))))
    top.insert(db.DCellInstArray(row.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(x0, y1))))

    # Place a turned block that holds a cell of its own
    block = layout.create_cell("case_block")
    inner = layout.create_cell("case_block_core")
    if not args.empty_block:
        inner.shapes(layout.layer(50, 0)).insert(db.DBox(0, 0, 4, 2))
    inner_trans = db.DTrans(db.DVector(0.5, 0.5))
    block.insert(db.DCellInstArray(inner.cell_index(), inner_trans))
    block_trans = db.DTrans(db.DTrans.R90, db.DVector((x0 + x1) / 2, y0 + 6))
    top.insert(db.DCellInstArray(block.cell_index(), block_trans))

    # Reach past one side from inside the block's own cell
    if args.overhang:
        layer, datatype = (int(value) for value in args.overhang[0].split("/"))
        side = args.overhang[1]
        if side not in SIDES:
            sys.exit(f"readback_layout_case: side {side} is none of {', '.join(SIDES)}")
        reach = float(args.overhang[2])
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        shape = {"west": (x0 - reach, centre_y - 0.5, x0 + 1, centre_y + 0.5),
                 "south": (centre_x - 0.5, y0 - reach, centre_x + 0.5, y0 + 1),
                 "east": (x1 - 1, centre_y - 0.5, x1 + reach, centre_y + 0.5),
                 "north": (centre_x - 0.5, y1 - 1, centre_x + 0.5, y1 + reach)}[side]
        inner.shapes(layout.layer(layer, datatype)).insert(
            db.DBox(*shape).transformed((block_trans * inner_trans).inverted()))
        print(f"readback_layout_case: one shape on {layer}/{datatype} {reach} um past the {side} side")
    layout.write(args.out)
    print(f"readback_layout_case: {args.out} drawn from {args.lef}")


if __name__ == "__main__":
    main()
