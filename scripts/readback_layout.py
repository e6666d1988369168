#!/usr/bin/env python3
"""Abstract against layout of one hand-off level."""

import argparse
import re
import sys
from pathlib import Path

TOLERANCE = 0.001


def fail(message):
    print(f"readback: FAIL {message}")
    sys.exit(1)


def read_lef(path, cell):
    """Return the macro's outline and {pin: (use, [(layer, (x0, y0, x1, y1))])}."""
    try:
        words = re.sub(r"#.*", "", Path(path).read_text()).split()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    outline = None
    origin = (0.0, 0.0)
    pins = {}
    inside = False
    pin = None
    layer = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "MACRO":
            inside = words[index + 1] == cell
            index += 2
            continue
        if not inside:
            index += 1
            continue
        if word == "ORIGIN":
            origin = (float(words[index + 1]), float(words[index + 2]))
            index += 3
        elif word == "FOREIGN":
            end = words.index(";", index) if ";" in words[index:] else len(words)
            placement = words[index + 2:end]
            if [float(value) for value in placement[:2]] not in ([], [0.0, 0.0]) or placement[2:] not in ([], ["N"]):
                fail(f"{path}: FOREIGN {' '.join(placement)} moves the layout, which this check does not read")
            index = end + 1
        elif word == "SIZE" and pin is None:
            outline = (float(words[index + 1]), float(words[index + 3]))
            index += 4
        elif word == "PIN":
            pin = words[index + 1]
            pins[pin] = ["SIGNAL", []]
            index += 2
        elif word == "USE" and pin is not None:
            pins[pin][0] = words[index + 1]
            index += 2
        elif word == "LAYER" and pin is not None:
            layer = words[index + 1]
            index += 2
        elif word == "RECT" and pin is not None:
            values = words[index + 1:index + 5]
            if values and values[0] == "MASK":
                values = words[index + 3:index + 7]
                index += 2
            x0, y0, x1, y1 = (float(value) for value in values)
            pins[pin][1].append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
            index += 5
        elif word in ("POLYGON", "VIA") and pin is not None:
            fail(f"{path}: pin {pin} has a {word}, which this check does not read")
        elif word == "END" and index + 1 < len(words):
            if pin is not None and words[index + 1] == pin:
                pin = None
                index += 2
            elif pin is None and words[index + 1] == cell:
                break
            else:
                index += 1
        elif word == "OBS":
            pin = None
            while index < len(words) and words[index] != "END":
                index += 1
            index += 1
        else:
            index += 1
    if outline is None:
        fail(f"{path}: no macro {cell} with a SIZE")
    x, y = -origin[0], -origin[1]
    return (x, y, x + outline[0], y + outline[1]), {name: tuple(value) for name, value in pins.items()}


def read_layer_map(path):
    """Return {layer: (pin layer, datatype), (text layer, datatype)} from the platform's stream map."""
    shapes = {}
    texts = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or line.startswith("#"):
            continue
        name, kinds, number, datatype = fields
        if name == "NAME" and kinds.endswith("/PIN"):
            texts[kinds[:-4]] = (int(number), int(datatype))
        elif kinds == "PIN,LEFPIN":
            shapes[name] = (int(number), int(datatype))
    return {name: (shapes[name], texts[name]) for name in shapes if name in texts}


def read_boundary_layer(path):
    """Return the boundary layer of the layout's layer properties."""
    text = Path(path).read_text()
    match = re.search(r"<name>prBoundary\.boundary</name>\s*<source>(\d+)/(\d+)", text)
    if not match:
        fail(f"{path}: no prBoundary.boundary layer")
    return int(match.group(1)), int(match.group(2))


def read_layer_names(path):
    """Return {(layer, datatype): name} from the kit's layer properties."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = {}
    for name, number, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
        names.setdefault((int(number), int(datatype)), name.strip())
    if not names:
        fail(f"{path}: no named layer")
    return names


SIDES = ("west", "south", "east", "north")
SHAPES_SHOWN = 100000


def overhangs(box, outline):
    """Return how far a box reaches past each side of the outline, in um, rounded to 1e-6."""
    return tuple(round(max(0.0, value), 6) for value in (outline[0] - box.left, outline[1] - box.bottom,
                                                          box.right - outline[2], box.top - outline[3]))


def beyond(top, index, outline, side, db):
    """Return the count of shapes past one side, and the cell and box of the one reaching farthest."""
    margin = 1e6
    x0, y0, x1, y1 = outline
    strip = {"west": (x0 - margin, y0 - margin, x0 - TOLERANCE, y1 + margin),
             "south": (x0 - margin, y0 - margin, x1 + margin, y0 - TOLERANCE),
             "east": (x1 + TOLERANCE, y0 - margin, x1 + margin, y1 + margin),
             "north": (x0 - margin, y1 + TOLERANCE, x1 + margin, y1 + margin)}[side]
    count = 0
    worst = None
    iterator = top.begin_shapes_rec_overlapping(index, db.DBox(*strip))
    while not iterator.at_end() and count < SHAPES_SHOWN:
        box = iterator.shape().dbbox().transformed(iterator.dtrans())
        reach = overhangs(box, outline)[SIDES.index(side)]
        if worst is None or reach > worst[0]:
            worst = (reach, iterator.cell().name, box)
        count += 1
        iterator.next()
    return count, worst


def near(first, second):
    return all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def inside(point, box):
    return box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE and box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--layer-map", required=True, help="the platform's stream layer map")
    parser.add_argument("--layer-properties", required=True, help="the platform's KLayout layer properties")
    parser.add_argument("--kit-layers", required=True, help="the kit's KLayout layer properties, for layer names")
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        fail("no klayout module in this Python")

    print(f"readback: {args.cell}: {args.lef} against {args.gds}")
    outline, pins = read_lef(args.lef, args.cell)
    layers = read_layer_map(args.layer_map)
    boundary_layer = read_boundary_layer(args.layer_properties)
    layer_names = read_layer_names(args.kit_layers)
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    top = layout.cell(args.cell)
    if top is None:
        fail(f"{args.gds} has no cell {args.cell}")
    failures = 0

    def verdict(passed, text):
        nonlocal failures
        failures += 0 if passed else 1
        print(f"readback: {'PASS' if passed else 'FAIL'} {args.cell}: {text}")

    # Compare the outlines
    index = layout.find_layer(*boundary_layer)
    boxes = [shape.dbbox() for shape in top.shapes(index).each()] if index is not None else []
    if len(boxes) != 1:
        verdict(False, f"the layout has {len(boxes)} boundary shapes on {boundary_layer}, not one")
    else:
        box = boxes[0]
        found = (box.left, box.bottom, box.right, box.top)
        verdict(near(found, outline), "outline {:.3f} {:.3f} {:.3f} {:.3f} in the abstract, {:.3f} {:.3f} {:.3f} {:.3f} in the layout"
                .format(*(value + 0.0 for value in outline + found)))

    # Check that every shape lies inside the abstract's outline
    # Each layer's bounding box is taken through the whole hierarchy, the lanes
    # and SRAMs included, so nothing is flattened. A cell that the top places
    # without any shape would hide its layout from this check.
    print(f"readback: {args.cell}: reach past the outline (um)     west   south    east   north")
    placed = [layout.cell(index) for index in top.each_child_cell()]
    empty = sorted(cell.name for cell in placed if cell.bbox().empty())
    reaches = []
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        box = top.dbbox(index)
        if box.empty():
            continue
        info = layout.get_info(index)
        key = f"{info.layer}/{info.datatype} {layer_names.get((info.layer, info.datatype), 'unnamed')}"
        sides = overhangs(box, outline)
        reaches.append((key, index, sides))
        print(f"readback: {args.cell}:   {key:30s}" + "".join(f"{value:8.3f}" for value in sides))
    if top.bbox().empty():
        verdict(False, "the layout has no shape")
    elif empty:
        verdict(False, f"placed cells without any shape, which hide their layout: {len(empty)} ({', '.join(empty[:5])})")
    else:
        past = sorted(((value, key, index, side) for key, index, sides in reaches
                       for value, side in zip(sides, SIDES) if value > TOLERANCE), key=lambda item: -item[0])
        worst = []
        for value, key, index, side in past[:5]:
            count, farthest = beyond(top, index, outline, side, db)
            where = (f"shapes {count}{' or more' if count == SHAPES_SHOWN else ''}, the farthest in {farthest[1]} at "
                     f"{farthest[2].left:.3f} {farthest[2].bottom:.3f} "
                     f"{farthest[2].right:.3f} {farthest[2].top:.3f}" if farthest else "labels only")
            worst.append(f"{key} {value:.3f} um {side} ({where})")
        if past:
            verdict(False, f"{len({key for _, key, _, _ in past})} of {len(reaches)} layers reach past the outline, "
                    "the worst: " + "; ".join(worst))
        else:
            verdict(True, f"every shape on {len(reaches)} layers, through {len(placed)} placed cells, lies inside the outline")

    # Collect the layout's pin shapes and labels on each layer
    shapes = {}
    labels = {}
    for layer, (shape_layer, text_layer) in layers.items():
        index = layout.find_layer(*shape_layer)
        shapes[layer] = [shape.dbbox() for shape in top.shapes(index).each() if not shape.is_text()] if index is not None else []
        index = layout.find_layer(*text_layer)
        labels[layer] = [(shape.text.string, shape.dtext.x, shape.dtext.y)
                         for shape in top.shapes(index).each() if shape.is_text()] if index is not None else []

    # Check each pin of the abstract against the layout
    # A signal pin's shapes must be the layout's pin shapes that carry its label.
    # A supply pin's shapes must lie in the layout's pin shapes of their layer,
    # and carry at least one of its labels.
    wrong = []
    for name, (use, rects) in sorted(pins.items()):
        if not rects:
            wrong.append(f"{name} has no shape")
            continue
        for layer, rect in rects:
            if layer not in layers:
                wrong.append(f"{name} is on {layer}, which has no pin layer")
                break
        else:
            if use in ("POWER", "GROUND"):
                labelled = any(text == name and any(inside((x, y), rect) for layer, rect in rects if layer == label_layer)
                               for label_layer in labels for text, x, y in labels[label_layer])
                covered = all(any(inside((rect[0], rect[1]), (box.left, box.bottom, box.right, box.top))
                                  and inside((rect[2], rect[3]), (box.left, box.bottom, box.right, box.top))
                                  for box in shapes[layer]) for layer, rect in rects)
                if not labelled or not covered:
                    wrong.append(f"{name} ({'no label on its shapes' if not labelled else 'a shape outside the layout pins'})")
                continue
            drawn = sorted((layer, (box.left, box.bottom, box.right, box.top)) for layer in layers for box in shapes[layer]
                           if any(text == name and inside((x, y), (box.left, box.bottom, box.right, box.top))
                                  for text, x, y in labels[layer]))
            expected = sorted(rects)
            if len(drawn) != len(expected) or not all(a[0] == b[0] and near(a[1], b[1]) for a, b in zip(drawn, expected)):
                wrong.append(f"{name} at {expected[0][0]} {expected[0][1]} in the abstract, "
                             f"{[(layer, tuple(round(value, 3) for value in box)) for layer, box in drawn][:2]} in the layout")
    signals = sum(1 for use, _ in pins.values() if use not in ("POWER", "GROUND"))
    verdict(not wrong, f"{len(pins)} pins ({signals} signal) of the abstract match the layout's pin shapes and labels"
            + (f", {len(wrong)} do not: " + "; ".join(wrong[:5]) if wrong else ""))

    # Check that every label of the layout names a pin of the abstract
    names = {text for layer in labels for text, _, _ in labels[layer]}
    extra = sorted(names - set(pins))
    missing = sorted(set(pins) - names)
    verdict(not extra and not missing, f"{len(names)} pin names in the layout, {len(pins)} in the abstract"
            + (f", only in the layout {extra[:5]}" if extra else "") + (f", only in the abstract {missing[:5]}" if missing else ""))

    if failures:
        print(f"readback: {args.cell}: {failures} FAIL")
        sys.exit(1)
    print(f"readback: {args.cell}: every layout check PASS")


if __name__ == "__main__":
    main()
