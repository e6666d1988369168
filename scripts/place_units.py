#!/usr/bin/env python3
"""Placed top by unit.

Draws the placed top from a DEF of its placement stage and the LEFs of its
cells, SRAMs and lanes: every standard cell in the colour of its unit, the
lanes and SRAMs as outlined blocks with their instance names, and a legend.
Nets and the power grid are not drawn, and the band between the two middle
fill-table SRAMs is drawn again, enlarged, below the die. A register keeps its
unit in its name. A logic cell of synthesis takes the unit that most of its
fan-out cone ends in (registers, SRAM and lane pins, output ports). The cells
that the flow added pass that vote on, but are drawn grey unless their name
shows the unit.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# Units, their colours and the instance name prefixes that they own
UNITS = [
    ("slot counter", "#e41a1c", ("u_counter.",)),
    ("fill table", "#377eb8", ("u_table.",)),
    ("fill monitor", "#a6cee3", ("u_fill.",)),
    ("scheduler", "#ff7f00", ("u_scheduler.",)),
    ("crossbar", "#984ea3", ("u_crossbar.",)),
    ("reorder buffer", "#4daf4a", ("u_reorder.",)),
    ("host port", "#a65628", ("u_axi.", "u_bridge.", "u_regfile.", "u_status.")),
]
OTHER = ("clocks, scan and other", "#c8c8c8")

# Block pins and output ports that end a fan-out cone in a unit
BLOCK_PINS = [(r"u_lane\d+$", r"in_", "crossbar"), (r"u_lane\d+$", r"cfg_", "host port")]
OUTPUT_PORTS = [(r"kick_", "reorder buffer"), (r"s_axi_", "host port")]

# DEF orientations under the names that the floorplan uses
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}

# Clock pins of the kit's registers, latches and clock gates
CLOCK_PINS = {"CLK", "GATE", "GATE_N"}

SYNTHESIZED = re.compile(r"_\d+_$")


def read_lefs(paths):
    """Return {macro: (width, height, is_block, {pin: direction})}."""
    macros = {}
    for path in paths:
        try:
            words = re.sub(r"#.*", "", Path(path).read_text()).split()
        except OSError as error:
            sys.exit(f"place_units: cannot read {path}: {error}")
        macro = pin = None
        for index, word in enumerate(words):
            if word == "MACRO":
                macro = words[index + 1]
                macros[macro] = [0.0, 0.0, False, {}]
                pin = None
            elif macro is None:
                continue
            elif word == "CLASS" and words[index + 1] in ("BLOCK", "RING", "PAD"):
                macros[macro][2] = True
            elif word == "SIZE" and pin is None:
                macros[macro][0] = float(words[index + 1])
                macros[macro][1] = float(words[index + 3])
            elif word == "PIN":
                pin = words[index + 1]
                macros[macro][3][pin] = "INPUT"
            elif word == "DIRECTION" and pin is not None:
                macros[macro][3][pin] = words[index + 1]
            elif word == "END" and index + 1 < len(words) and words[index + 1] in (pin, macro):
                if words[index + 1] == macro:
                    macro = None
                pin = None
    return {name: tuple(value) for name, value in macros.items()}


def section(text, name):
    """Return the statements of one DEF section, split at their semicolons."""
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        sys.exit(f"place_units: no {name} section")
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


def read_def(path):
    """Return the die, the placed components, the signal ports and the nets' connections."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        sys.exit(f"place_units: cannot read {path}: {error}")
    unit_line = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text)
    if not unit_line or not area:
        sys.exit(f"place_units: {path} has no UNITS or no rectangular DIEAREA")
    scale = float(unit_line.group(1))
    die = [float(value) / scale for value in area.groups()]
    components = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", statement)
        if placed:
            x, y, orient = float(placed.group(1)) / scale, float(placed.group(2)) / scale, placed.group(3)
            components[words[1]] = (words[2], x, y, orient)
    ports = []
    for statement in section(text, "PINS"):
        placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement)
        if placed and not re.search(r"USE\s+(POWER|GROUND)", statement):
            ports.append((statement.split()[1], float(placed.group(1)) / scale, float(placed.group(2)) / scale))
    nets = []
    for statement in section(text, "NETS"):
        head = statement.split("+")[0]
        nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return die, components, ports, nets


def assign_units(components, macros, nets):
    """Return {component: unit or None} from names, then from fan-out cones."""
    owner = {}
    for name in components:
        owner[name] = next((unit for unit, _, prefixes in UNITS if name.startswith(prefixes)), None)

    # Collect each cell's loads: cells, or the unit of a block pin or port
    loads = {name: [] for name in components}
    for pins in nets:
        drivers = []
        sinks = []
        for instance, pin in pins:
            if instance == "PIN":
                unit = next((unit for pattern, unit in OUTPUT_PORTS if re.match(pattern, pin)), None)
                sinks.append(("unit", unit))
                continue
            if instance not in components:
                continue
            master = macros.get(components[instance][0])
            direction = master[3].get(pin, "INPUT") if master else "INPUT"
            if direction == "OUTPUT":
                drivers.append(instance)
            elif master and master[2]:
                unit = owner[instance] or next((unit for block, prefix, unit in BLOCK_PINS
                                                if re.match(block, instance) and pin.startswith(prefix)), None)
                sinks.append(("unit", unit))
            else:
                sinks.append(("cell", instance))
        for driver in drivers:
            loads[driver].extend(sinks)

    # Vote through each cone, stopping at registers, blocks and named cells
    # A cell splits its one vote evenly over its loads, so that a wide cone
    # does not outweigh a narrow one.
    def stops(name):
        master = macros.get(components[name][0])
        return owner[name] is not None or master is None or master[2] or CLOCK_PINS & set(master[3])

    votes = {}
    expanded = set()
    for start in components:
        if start in votes or stops(start):
            continue
        stack = [(start, False)]
        while stack:
            name, ready = stack.pop()
            if ready:
                tally = Counter()
                share = 1.0 / max(1, len(loads[name]))
                for kind, target in loads[name]:
                    if kind == "unit":
                        if target:
                            tally[target] += share
                    elif stops(target):
                        if owner[target]:
                            tally[owner[target]] += share
                    else:
                        for unit, weight in votes.get(target, {}).items():
                            tally[unit] += share * weight
                votes[name] = tally
                continue
            if name in expanded:
                continue
            expanded.add(name)
            stack.append((name, True))
            stack.extend((target, False) for kind, target in loads[name]
                         if kind == "cell" and target not in expanded and not stops(target))
    drawn = {}
    for name in components:
        if owner[name]:
            drawn[name] = owner[name]
        elif name in votes and votes[name] and SYNTHESIZED.search(name):
            drawn[name] = votes[name].most_common(1)[0][0]
        else:
            drawn[name] = None
    return drawn


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the placement stage")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, SRAM and lane LEFs")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=2000, help="picture width in pixels")
    parser.add_argument("--title", default="", help="title line above the legend")
    args = parser.parse_args()

    print(f"place_units: reading {len(args.lef)} LEFs and {args.def_file}")
    macros = read_lefs(args.lef)
    die, components, ports, nets = read_def(args.def_file)
    missing = sorted({master for master, _, _, _ in components.values() if master not in macros})
    if missing:
        sys.exit(f"place_units: no LEF for {', '.join(missing[:5])}")
    units = assign_units(components, macros, nets)
    print(f"place_units: {len(components)} placed components, {len(ports)} signal ports, {len(nets)} nets")

    # Draw cells, blocks and the die into layers of their own
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("place_units")
    styles = {}
    layers = {}
    for index, (unit, colour, _) in enumerate(UNITS + [(None, OTHER[1], ())]):
        layers[unit] = layout.layer(index + 1, 0)
        styles[layers[unit]] = (colour, colour)
    lane_layer = layout.layer(30, 0)
    sram_layer = layout.layer(31, 0)
    frame_layer = layout.layer(40, 0)
    port_layer = layout.layer(41, 0)
    text_layer = layout.layer(50, 0)
    styles.update({lane_layer: ("#f0f0f0", "#404040"), sram_layer: ("#dce4ee", "#404040"),
                   frame_layer: (None, "#000000"), port_layer: ("#000000", "#000000"), text_layer: (None, "#000000")})
    counts = Counter()
    blocks = []
    for name, (master, x, y, orient) in components.items():
        width, height, is_block, _ = macros[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if is_block:
            blocks.append((name, master, orient, box))
            top.shapes(sram_layer if name.startswith("u_table.") else lane_layer).insert(box)
            continue
        top.shapes(layers[units[name]]).insert(box)
        counts[units[name]] += 1
    die_box = db.DBox(*die)
    top.shapes(frame_layer).insert(die_box)

    # Mark each signal port inside the die's edge
    mark = die_box.width() / 600
    for _, x, y in ports:
        x = min(max(x, die_box.left + mark), die_box.right - mark)
        y = min(max(y, die_box.bottom + mark), die_box.top - mark)
        top.shapes(port_layer).insert(db.DBox(x - mark, y - mark, x + mark, y + mark))

    # Find the band's centre between the blocks nearest the middle
    centre = die_box.center()
    band = [(name, box) for name, _, _, box in blocks if box.bottom < centre.y < box.top]
    west = max(((box.right, name) for name, box in band if box.right <= centre.x), default=None)
    east = min(((box.left, name) for name, box in band if box.left >= centre.x), default=None)
    south = [box.top for _, _, _, box in blocks if box.top <= centre.y]
    north = [box.bottom for _, _, _, box in blocks if box.bottom >= centre.y]
    inset = db.DBox(west[0], max(south), east[0], min(north)) if west and east and south and north else None

    # Name each block at its centre
    die_width = die_box.width()
    text_height = die_width / 140

    def write(label, x, y, centred=False):
        text = db.DText(label, db.DTrans(db.DVector(x, y)))
        text.size = text_height
        text.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)

    for name, master, orient, box in blocks:
        if name.startswith("u_table."):
            write(name.replace(".u_macro", ""), box.center().x, box.center().y, True)
        else:
            write(f"{name} ({master}, {ORIENTATIONS.get(orient, orient)})", box.center().x, box.center().y, True)

    # Copy the band's centre below the die, enlarged to the die's width
    row_height = text_height * 1.8
    bottom = die_box.bottom - row_height
    if inset:
        magnification = die_width / inset.width()
        copy = layout.clip(top.cell_index(), inset.to_itype(layout.dbu))
        bottom -= inset.height() * magnification
        shift = db.DVector(die_box.left - inset.left * magnification, bottom - inset.bottom * magnification)
        top.insert(db.DCellInstArray(copy, db.DCplxTrans(magnification, 0, False, shift)))
        top.shapes(frame_layer).insert(inset)
        top.shapes(frame_layer).insert(db.DBox(die_box.left, bottom, die_box.right, bottom + inset.height() * magnification))
        bottom -= row_height
        write(f"Band between {west[1].replace('.u_macro', '')} and {east[1].replace('.u_macro', '')} "
              f"(x = {inset.left:.0f} to {inset.right:.0f} um), {magnification:.1f} times enlarged", die_box.left, bottom)
        bottom -= row_height
        print(f"place_units: band centre {inset.left:.1f} {inset.bottom:.1f} {inset.right:.1f} {inset.top:.1f} um enlarged {magnification:.2f} times")

    # Write the legend
    bottom -= row_height / 2
    entries = [(layers[unit], f"{unit}: {counts[unit]} cells") for unit, _, _ in UNITS]
    entries += [(layers[None], f"{OTHER[0]}: {counts[None]} cells"), (port_layer, f"signal ports: {len(ports)}")]
    columns = 4
    column_width = die_width / columns
    for index, (layer, label) in enumerate(entries):
        x = die_box.left + (index % columns) * column_width
        y = bottom - (index // columns) * row_height
        top.shapes(layer).insert(db.DBox(x, y - text_height / 2, x + 2 * text_height, y + text_height / 2))
        write(label, x + 3 * text_height, y)
        print(f"place_units: {label}")
    bottom -= ((len(entries) + columns - 1) // columns) * row_height
    if args.title:
        write(args.title, die_box.left, bottom)
        bottom -= row_height

    # Render with solid fills, and no frame darker than its cell
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.add_missing_layers()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current().dup()
        fill, frame = styles[properties.source_layer_index if properties.source_layer_index >= 0
                             else layout.layer(properties.source_layer, properties.source_datatype)]
        properties.dither_pattern = 0 if fill else 1
        properties.fill_color = int((fill or frame)[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.width = 1
        view.set_layer_properties(node, properties)
        node.next()
    view.max_hier()
    margin = text_height
    target = db.DBox(die_box.left - margin, bottom + row_height / 2 - margin, die_box.right + margin, die_box.top + margin)
    pixels_high = int(round(args.width * target.height() / target.width()))
    view.save_image_with_options(args.out, args.width, pixels_high, 0, 2, 0, target, False)
    print(f"place_units: wrote {args.out} ({args.width} x {pixels_high} px)")


if __name__ == "__main__":
    main()
