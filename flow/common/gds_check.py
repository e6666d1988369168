#!/usr/bin/env python3
"""GDS stream check"""

import sys

import klayout.db as kdb

# Vias and pin shapes of IHP SG13G2 as layer, datatype
VIA_LAYERS = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0), "TopVia1": (125, 0)}
PIN_LAYERS = {"Metal2.pin": (10, 2), "Metal3.pin": (30, 2), "TopMetal1.pin": (126, 2)}


def count_shapes(layout, top, layer, datatype, flat):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return 0
    if not flat:
        return top.shapes(index).size()
    return sum(1 for _ in top.begin_shapes_rec(index))


def main():
    if len(sys.argv) != 3:
        print("usage: gds_check.py GDS TOP", file=sys.stderr)
        return 2
    path, top_name = sys.argv[1], sys.argv[2]

    # Read the stream
    print(f"gds: reading {path}")
    layout = kdb.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        print(f"gds: FAIL no cell {top_name}")
        return 1

    # Count the signal vias of the routing
    # A stream written from a DEF in another folder loses its vias without an
    # error, so every via layer of the signal routing must hold shapes.
    failed = False
    for name, (layer, datatype) in VIA_LAYERS.items():
        count = count_shapes(layout, top, layer, datatype, True)
        print(f"gds: {name} {layer}/{datatype} {count} shapes")
        if count == 0 and name != "TopVia1":
            failed = True

    # Count the block's own pin shapes, which the top connects to
    pins = 0
    for name, (layer, datatype) in PIN_LAYERS.items():
        count = count_shapes(layout, top, layer, datatype, False)
        print(f"gds: {name} {layer}/{datatype} {count} shapes")
        pins += count
    if pins == 0:
        failed = True

    print("gds: FAIL" if failed else "gds: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
