#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import fnmatch
import os
import re
import sys

# Targets by level
# Utilization is the specification's starting value. The outline is a whole
# number of rows, so the start value is met to within one row of core area.
# The specification sets only the start value. Placement, the clock tree and
# repair then add cells, commonly 7 to 10 points, so the placed design is only
# held below the start value plus GROWTH_POINTS, as a sign of a runaway repair. Chains may differ by at most
# BALANCE_FRACTION of the longest chain (at least one flop), because the shift
# time follows the longest chain.
GROWTH_POINTS = 10.0
BALANCE_FRACTION = 0.01

LEVELS = {
    "bbfb_lane": {
        "utilization": 54.0,
        "chains": 2,
        "max_layer": "Metal5",
        "pin_edges": [("south", ["*"])],
        "pin_east_fraction": 0.25,
        "async_ports": [],
    },
    "bbfb_core": {
        "utilization": 52.0,
        "chains": 8,
        "max_layer": "TopMetal1",
        "pin_edges": [
            ("north", ["kick_*"]),
            ("south", ["smp_*", "clk_s", "rst_s_n"]),
            ("west", ["s_axi_*", "cfg_clk", "rst_cfg_n"]),
            ("east", ["tck", "scan_*"]),
        ],
        "pin_east_fraction": None,
        "async_ports": ["rst_s_n", "rst_cfg_n"],
    },
}
LANE_SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
TABLE_SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"
LANE_MASTER = "bbfb_lane"
LANE_ORIENTATIONS = {"u_lane0": "FS", "u_lane1": "S", "u_lane2": "N", "u_lane3": "FN"}
LANE_QUADRANTS = {"u_lane0": ("south", "west"), "u_lane1": ("south", "east"),
                  "u_lane2": ("north", "west"), "u_lane3": ("north", "east")}
ORIENTATION_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
                     "FW": "MXR90", "FE": "MYR90"}
CHANNEL_LIMIT = 50.0
TOP_PIN_LAYER = "TopMetal2"
SCAN_FLOP = "sg13g2_sdf*"
LATCH = "sg13g2_dl*"
PASS_THROUGH = {"sg13g2_buf_*": ("A", "X"), "sg13g2_dlygate*": ("A", "X")}
CHAIN_LINE = re.compile(r"^chain (\d+) scan_in\[(\d+)\] -> scan_out\[(\d+)\] length (\d+)$")
SEGMENT_LINE = re.compile(r"^  (\S+) scan_in\[(\d+)\] -> scan_out\[(\d+)\] length (\d+)$")
MEMBER_LINE = re.compile(r"^  (\S+)$")


class InputError(Exception):
    pass


# Report results
results = []


def report(name, passed, text):
    results.append((name, passed))
    print(f"{'PASS' if passed else 'FAIL'} {name}: {text}", flush=True)


def read_text(path, what):
    if not path or not os.path.isfile(path):
        raise InputError(f"{what} {path} is missing")
    with open(path) as file:
        return file.read()


# LEF views
def read_lefs(paths):
    layers = []
    sites = {}
    macros = {}
    for path in paths:
        text = read_text(path, "LEF")
        macro = None
        pin = None
        layer = None
        section = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if line.startswith("LAYER ") and len(words) == 2 and macro is None:
                section = ("layer", words[1])
            elif section and section[0] == "layer" and words[0] == "TYPE":
                if words[1].rstrip(";") == "ROUTING" and section[1] not in layers:
                    layers.append(section[1])
            elif line.startswith("SITE ") and len(words) == 2 and macro is None:
                section = ("site", words[1])
            elif section and section[0] == "site" and words[0] == "SIZE":
                sites[section[1]] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and section and len(words) == 2 and words[1] == section[1]:
                section = None
            elif words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is not None and pin is None and words[0] == "CLASS":
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif macro is not None and pin is None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1].rstrip(";")
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [float(word) for word in words[1:5]]
                pin["rects"].append((layer, numbers))
            elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] == pin["name"]:
                pin = None
            elif words[0] == "END" and macro is not None and len(words) == 2 and words[1] == macro["name"]:
                macro = None
    return layers, sites, macros


# DEF layout
def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES)\s+\d+\s*;(.*?)^END \1",
                             text, re.MULTILINE | re.DOTALL):
        sections[match.group(1)] = match.group(2)
    return sections


def statements(body):
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def transform_rect(rect, x, y, orientation):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    moved = []
    for dx, dy in corners:
        if orientation.startswith("F"):
            dx = -dx
        base = orientation.lstrip("F")
        if base == "S":
            dx, dy = -dx, -dy
        elif base == "E":
            dx, dy = dy, -dx
        elif base == "W":
            dx, dy = -dy, dx
        moved.append((x + dx, y + dy))
    return (min(moved[0][0], moved[1][0]), min(moved[0][1], moved[1][1]),
            max(moved[0][0], moved[1][0]), max(moved[0][1], moved[1][1]))


def read_def(path, placed=True):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.MULTILINE)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    sections = def_sections(text)
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in sections:
            raise InputError(f"{path}: no {needed} section")
    layout = {
        "die": tuple(int(value) / scale for value in die.groups()),
        "rows": [],
        "components": {},
        "pins": {},
        "nets": {},
        "net_layers": {},
        "special_layers": set(),
        "blockages": [],
    }
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)\s*;",
                             text, re.MULTILINE):
        site, x, y, _, count, _, step, _ = match.groups()
        layout["rows"].append((site, int(x) / scale, int(y) / scale, int(count) * int(step) / scale))

    # Read the components
    for statement in statements(sections["COMPONENTS"]):
        match = re.match(r"^- (\S+) (\S+)(.*)$", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        unplaced = not place and not placed and not re.search(r"\+ (PLACED|FIXED|COVER)", statement)
        if not match or not (place or unplaced):
            raise InputError(f"{path}: component not placed or not understood: {statement[:120]}")
        layout["components"][match.group(1)] = {
            "master": match.group(2),
            "x": int(place.group(2)) / scale if place else 0.0,
            "y": int(place.group(3)) / scale if place else 0.0,
            "orientation": place.group(4) if place else "N",
        }

    # Read the pins
    for statement in statements(sections["PINS"]):
        match = re.match(r"^- (\S+) \+ NET (\S+)", statement)
        if not match:
            raise InputError(f"{path}: pin not understood: {statement[:120]}")
        use = re.search(r"\+ USE (\S+)", statement)
        use = use.group(1) if use else "SIGNAL"
        shapes = []
        for port in statement.split("+ PORT")[1:] if "+ PORT" in statement else [statement]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if layer and place:
                rect = tuple(int(value) / scale for value in layer.groups()[1:])
                box = transform_rect(rect, int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
                shapes.append((layer.group(1), box))
        if use not in ("POWER", "GROUND") and not shapes:
            raise InputError(f"{path}: pin {match.group(1)} has no placed shape")
        layout["pins"][match.group(1)] = {"net": match.group(2), "use": use, "shapes": shapes}

    # Read the nets and the layers of their wires
    for statement in statements(sections["NETS"]):
        match = re.match(r"^- (\S+)(.*)$", statement)
        if not match:
            raise InputError(f"{path}: net not understood: {statement[:120]}")
        head = match.group(2).split(" + ")[0]
        layout["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
        layout["net_layers"][match.group(1)] = set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW) (\S+)", match.group(2)))
    for statement in statements(sections.get("SPECIALNETS", "")):
        layout["special_layers"] |= set(re.findall(r"(?:ROUTED|FIXED|COVER|NEW) (\S+)", statement))
    for statement in statements(sections.get("BLOCKAGES", "")):
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if rect:
            layout["blockages"].append((statement, tuple(int(value) / scale for value in rect.groups())))
    return layout


# Flow settings
def read_settings(path):
    settings = {}
    for line in read_text(path, "settings").splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def resolve(value, config):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folder = os.path.dirname(os.path.abspath(config))
    value = value.replace("$(PROJECT_ROOT)", root).replace("$(TOP_FLOW_DIR)", folder)
    if "$(" in value:
        raise InputError(f"cannot resolve {value}")
    return os.path.join(folder, value)


# Geometry helpers
def box_of(component, macros):
    macro = macros.get(component["master"])
    if macro is None or macro["size"] is None:
        raise InputError(f"no LEF size for master {component['master']}")
    width, height = macro["size"]
    if component["orientation"].lstrip("F") in ("E", "W"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def clip(box, limit):
    return (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))


def pin_side(macro):
    """Return the edge of the macro, in its own frame, that holds its signal pins."""
    width, height = macro["size"]
    counts = {"south": 0, "north": 0, "west": 0, "east": 0}
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        x1, y1, x2, y2 = pin["rects"][0][1]
        distances = {"south": y1, "north": height - y2, "west": x1, "east": width - x2}
        counts[min(distances, key=distances.get)] += 1
    side = max(counts, key=counts.get)
    if counts[side] == 0:
        raise InputError(f"macro {macro['name']} has no signal pins in its LEF")
    return side, counts


def oriented_side(side, orientation):
    flip_x = {"west": "east", "east": "west"}
    flip_y = {"south": "north", "north": "south"}
    if orientation == "N":
        return side
    if orientation == "S":
        return flip_x.get(side, flip_y.get(side))
    if orientation == "FN":
        return flip_x.get(side, side)
    if orientation == "FS":
        return flip_y.get(side, side)
    raise InputError(f"orientation {orientation} is not expected for a macro")


# Checks
def read_frozen(path):
    text = read_text(path, "frozen outline")
    frozen = {"outline": None, "area": None, "pins": {}}
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "outline" and len(words) == 3:
            frozen["outline"] = (float(words[1]), float(words[2]))
        elif words[0] == "area" and len(words) == 3:
            frozen["area"] = (float(words[1]), float(words[2]))
        elif words[0] == "pin" and len(words) == 5:
            frozen["pins"][words[1]] = (words[2], float(words[3]), float(words[4]))
        else:
            raise InputError(f"{path}:{number}: line not understood: {line[:80]}")
    if frozen["outline"] is None or frozen["area"] is None or not frozen["pins"]:
        raise InputError(f"{path}: no outline, area or pins")
    return frozen


def check_frozen_outline(layout, frozen):
    die = layout["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    area = width * height
    frozen_width, frozen_height = frozen["outline"]
    least, largest = frozen["area"]
    same = abs(width - frozen_width) <= 0.005 and abs(height - frozen_height) <= 0.005
    report("frozen outline", same and least <= area <= largest,
           f"die {width:.2f} x {height:.2f} um ({area:.0f} um2), frozen {frozen_width:.2f} x "
           f"{frozen_height:.2f} um, area allowed {least:.0f} to {largest:.0f} um2")


def check_frozen_pins(layout, frozen):
    wrong = []
    placed = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, (layer, x, y) in sorted(frozen["pins"].items()):
        pin = placed.get(name)
        if pin is None:
            wrong.append(f"{name} missing")
            continue
        shape_layer, box = pin["shapes"][0]
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if shape_layer != layer or abs(centre[0] - x) > 0.005 or abs(centre[1] - y) > 0.005:
            wrong.append(f"{name} on {shape_layer} at {centre[0]:.3f} {centre[1]:.3f}, frozen on {layer} at {x:.3f} {y:.3f}")
    extra = sorted(set(placed) - set(frozen["pins"]))
    wrong += [f"{name} not frozen" for name in extra]
    report("frozen pins", not wrong,
           f"{len(frozen['pins'])} frozen signal pins, {len(placed)} in the layout"
           + (f"; {len(wrong)} differ, first: {'; '.join(wrong[:3])}" if wrong else ", every one in place"))


def check_utilization(level, layout, macros, core, label):
    target = LEVELS[level]["utilization"]
    cell_area = 0.0
    blocked = 0.0
    for component in layout["components"].values():
        macro = macros.get(component["master"])
        if macro is None:
            raise InputError(f"no LEF view of master {component['master']}")
        kind = macro["class"]
        if kind.startswith("BLOCK"):
            blocked += area(clip(box_of(component, macros), core))
        elif kind.startswith("CORE") and not kind.endswith(("SPACER", "WELLTAP")):
            cell_area += area(box_of(component, macros))
    free = area(core) - blocked
    rows = sorted({row[2] for row in layout["rows"]})
    if len(rows) < 2 or free <= 0:
        raise InputError("no rows or no free core area")
    row_height = min(upper - lower for lower, upper in zip(rows, rows[1:]))
    row_area = (core[2] - core[0]) * row_height
    utilization = 100.0 * cell_area / free
    row_points = target * row_area / free
    upper = target + row_points + (GROWTH_POINTS if label == "placed" else 0.0)
    lower = target - row_points
    report(f"utilization {label}", lower <= utilization <= upper,
           f"{utilization:.2f}% = {cell_area:.0f} um2 of cells over {free:.0f} um2 "
           f"(core {area(core):.0f} um2 less {blocked:.0f} um2 of macros); "
           f"target {target:.0f}%, allowed {lower:.2f}% to {upper:.2f}% (one row {row_points:.2f} points"
           + (f", placement growth {GROWTH_POINTS:.1f} points)" if label == "placed" else ")"))


def check_keepouts(level, layout, macros, settings):
    halo_words = settings.get("MACRO_PLACE_HALO", "").split()
    if len(halo_words) != 2:
        raise InputError("the settings declare no MACRO_PLACE_HALO")
    halo_x, halo_y = (float(word) for word in halo_words)
    blocks = {name: box_of(component, macros) for name, component in layout["components"].items()
              if macros[component["master"]]["class"].startswith("BLOCK")}
    inside = []
    for name, component in layout["components"].items():
        if not macros[component["master"]]["class"].startswith("CORE"):
            continue
        box = box_of(component, macros)
        for block, bounds in blocks.items():
            keepout = (bounds[0] - halo_x, bounds[1] - halo_y, bounds[2] + halo_x, bounds[3] + halo_y)
            if overlap(box, keepout):
                inside.append(f"{name} in {block}")
    report("keep-outs", not inside,
           f"{len(blocks)} macros with halo {halo_x:g} x {halo_y:g} um, {len(inside)} cells inside"
           + (f" (first: {', '.join(inside[:3])})" if inside else ""))

    # Measure the channels between lanes
    if level == "bbfb_core":
        lanes = {name: box_of(layout["components"][name], macros) for name in LANE_ORIENTATIONS
                 if name in layout["components"]}
        if len(lanes) != 4:
            raise InputError(f"found {len(lanes)} of the four lanes")
        for west, east in (("u_lane0", "u_lane1"), ("u_lane2", "u_lane3")):
            width = lanes[east][0] - lanes[west][2]
            report(f"channel {west}/{east}", 0.0 <= width <= CHANNEL_LIMIT,
                   f"{width:.2f} um wide, limit {CHANNEL_LIMIT:g} um")


def pin_edge(box, die, tolerance=0.01):
    edges = []
    if abs(box[1] - die[1]) < tolerance:
        edges.append("south")
    if abs(box[3] - die[3]) < tolerance:
        edges.append("north")
    if abs(box[0] - die[0]) < tolerance:
        edges.append("west")
    if abs(box[2] - die[2]) < tolerance:
        edges.append("east")
    return edges


def check_pins(level, layout, macros):
    die = layout["die"]
    rules = LEVELS[level]["pin_edges"]
    wrong = []
    counts = {}
    spans = {}
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        port = name.split("[")[0]
        edge = next((edge for edge, patterns in rules
                     if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)), None)
        if edge is None:
            wrong.append(f"{name} belongs to no group")
            continue
        box = pin["shapes"][0][1]
        if edge not in pin_edge(box, die):
            wrong.append(f"{name} not on the {edge} edge")
        counts[edge] = counts.get(edge, 0) + 1
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        low, high = spans.get(edge, (along, along))
        spans[edge] = (min(low, along), max(high, along))
    if not counts:
        raise InputError("no signal pins")
    summary = ", ".join(f"{counts[edge]} {edge} ({spans[edge][0]:.1f} to {spans[edge][1]:.1f} um)"
                        for edge in counts)
    report("pin sides", not wrong, summary + (f"; {len(wrong)} wrong, first: {', '.join(wrong[:3])}" if wrong else ""))

    # Hold the lane's cluster to its east end
    fraction = LEVELS[level]["pin_east_fraction"]
    if fraction is not None:
        start = die[2] - fraction * (die[2] - die[0])
        low = spans["south"][0]
        report("pin cluster", low >= start,
               f"pins from x = {low:.1f} um, east end starts at {start:.1f} um")

    # Hold the north and south groups to the centre channel and the others to the band
    if level == "bbfb_core":
        lanes = {name: box_of(layout["components"][name], macros) for name in LANE_ORIENTATIONS
                 if name in layout["components"]}
        if len(lanes) != 4:
            raise InputError(f"found {len(lanes)} of the four lanes")
        channel = (max(lanes["u_lane0"][2], lanes["u_lane2"][2]), min(lanes["u_lane1"][0], lanes["u_lane3"][0]))
        band = (max(lanes["u_lane0"][3], lanes["u_lane1"][3]), min(lanes["u_lane2"][1], lanes["u_lane3"][1]))
        outside = []
        for edge, limits in (("north", channel), ("south", channel), ("west", band), ("east", band)):
            if edge in spans and (spans[edge][0] < limits[0] or spans[edge][1] > limits[1]):
                outside.append(edge)
        report("pin channels", not outside,
               f"centre channel {channel[0]:.1f} to {channel[1]:.1f} um, band {band[0]:.1f} to {band[1]:.1f} um"
               + (f"; outside: {', '.join(outside)}" if outside else ""))


def check_macros(level, layout, macros, core):
    components = layout["components"]
    if level == "bbfb_lane":
        srams = {name: component for name, component in components.items() if component["master"] == LANE_SRAM}
        if len(srams) != 3:
            report("macro orientation", False, f"{len(srams)} history SRAMs, expected 3")
            return
        side, _ = pin_side(macros[LANE_SRAM])
        rows = {component["y"] for component in srams.values()}
        row_height = min(upper - lower for lower, upper in zip(sorted({row[2] for row in layout["rows"]}),
                                                                sorted({row[2] for row in layout["rows"]})[1:]))
        problems = []
        for name, component in sorted(srams.items()):
            box = box_of(component, macros)
            facing = oriented_side(side, component["orientation"]) if component["orientation"] in ("N", "S", "FN", "FS") else "?"
            if component["orientation"] != "N":
                problems.append(f"{name} is {ORIENTATION_NAMES.get(component['orientation'], component['orientation'])}")
            if facing != "south":
                problems.append(f"{name} pins face {facing}")
            if core[3] - box[3] > row_height:
                problems.append(f"{name} top {box[3]:.2f} um is {core[3] - box[3]:.2f} um below the core")
        if len(rows) != 1:
            problems.append("not in one row")
        report("macro orientation", not problems,
               f"{len(srams)} history SRAMs R0 at y = {min(rows):.2f} um, pins facing south toward the logic"
               if not problems else "; ".join(problems))
        return

    # Check the lanes
    problems = []
    die = layout["die"]
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    for name, orientation in LANE_ORIENTATIONS.items():
        component = components.get(name)
        if component is None or component["master"] != LANE_MASTER:
            problems.append(f"{name} missing")
            continue
        if component["orientation"] != orientation:
            problems.append(f"{name} is {ORIENTATION_NAMES.get(component['orientation'])}, "
                            f"expected {ORIENTATION_NAMES[orientation]}")
        box = box_of(component, macros)
        vertical, horizontal = LANE_QUADRANTS[name]
        if (box[1] + box[3]) / 2 > centre[1] and vertical == "south" or \
                (box[1] + box[3]) / 2 < centre[1] and vertical == "north" or \
                (box[0] + box[2]) / 2 > centre[0] and horizontal == "west" or \
                (box[0] + box[2]) / 2 < centre[0] and horizontal == "east":
            problems.append(f"{name} not {vertical}-{horizontal}")
    report("lane orientation", not problems,
           "lanes 0 to 3 MX, R180, R0, MY in the south-west, south-east, north-west and north-east"
           if not problems else "; ".join(problems))

    # Check that each fill-table SRAM faces a strip of rows on its pin side
    tables = {name: component for name, component in components.items() if component["master"] == TABLE_SRAM}
    problems = []
    if len(tables) != 4:
        problems.append(f"{len(tables)} fill-table SRAMs, expected 4")
    else:
        side, _ = pin_side(macros[TABLE_SRAM])
        blocks = [box_of(component, macros) for component in components.values()
                  if macros[component["master"]]["class"].startswith("BLOCK")]
        strips = []
        for name, component in sorted(tables.items()):
            if component["orientation"] not in ("N", "S", "FN", "FS"):
                problems.append(f"{name} is {ORIENTATION_NAMES.get(component['orientation'])}")
                continue
            facing = oriented_side(side, component["orientation"])
            box = box_of(component, macros)
            if facing not in ("south", "north"):
                problems.append(f"{name} pins face {facing}")
                continue
            if facing == "south":
                limit = max([other[3] for other in blocks if other[3] <= box[1] + 1e-6
                             and other[0] < box[2] and box[0] < other[2]] + [die[1]])
                strip = box[1] - limit
            else:
                limit = min([other[1] for other in blocks if other[1] >= box[3] - 1e-6
                             and other[0] < box[2] and box[0] < other[2]] + [die[3]])
                strip = limit - box[3]
            strips.append(strip)
            rows_in_strip = [row for row in layout["rows"] if (box[1] - strip <= row[2] < box[1]
                             if facing == "south" else box[3] <= row[2] < box[3] + strip)]
            if not rows_in_strip:
                problems.append(f"{name} pins face {facing} with no rows before the next macro")
        if strips and not problems:
            report("fill-table orientation", True,
                   f"4 fill-table SRAMs with pins facing a logic strip of {min(strips):.2f} to {max(strips):.2f} um")
            return
    report("fill-table orientation", False, "; ".join(problems))


def reach(layout, net, masters):
    """Follow a net through buffers and latches; return its sinks, the latches and the ports."""
    sinks = []
    latches = []
    ports = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in layout["nets"].get(current, []):
            if instance == "PIN":
                ports.append(pin)
                continue
            master = layout["components"].get(instance, {}).get("master", "")
            through = next((pins for pattern, pins in PASS_THROUGH.items() if fnmatch.fnmatchcase(master, pattern)), None)
            if fnmatch.fnmatchcase(master, LATCH) and pin == "D":
                through = ("D", "Q")
                latches.append(instance)
            if through and pin == through[0]:
                output = masters.get((instance, through[1]))
                if output:
                    pending.append(output)
            else:
                sinks.append((instance, pin))
    return sinks, latches, ports


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(read_text(path, "chain report").splitlines(), 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line)
        segment = SEGMENT_LINE.match(line)
        member = MEMBER_LINE.match(line)
        if match:
            chain, scan_in, scan_out, length = (int(value) for value in match.groups())
            if chain in chains:
                raise InputError(f"{path}:{number}: chain {chain} listed twice")
            current = {"in": scan_in, "out": scan_out, "length": length, "members": []}
            chains[chain] = current
        elif current is not None and segment:
            name, scan_in, scan_out, length = segment.groups()
            current["members"].append((name, int(scan_in), int(scan_out), int(length)))
        elif current is not None and member:
            current["members"].append((member.group(1), None, None, 1))
        else:
            raise InputError(f"{path}:{number}: line not understood: {line}")
    if not chains:
        raise InputError(f"{path}: no chains")
    return chains


def check_chains(level, layout, chains_path):
    chains = read_chains(chains_path)
    expected = LEVELS[level]["chains"]
    components = layout["components"]
    net_of = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    port_net = {name: pin["net"] for name, pin in layout["pins"].items()}

    # Count chains and lengths
    problems = []
    if sorted(chains) != list(range(expected)):
        problems.append(f"chains {sorted(chains)}, expected 0 to {expected - 1}")
    lengths = {}
    for chain, data in sorted(chains.items()):
        if data["in"] != chain or data["out"] != chain:
            problems.append(f"chain {chain} runs scan_in[{data['in']}] to scan_out[{data['out']}]")
        length = sum(member[3] for member in data["members"]
                     if not fnmatch.fnmatchcase(components.get(member[0], {}).get("master", ""), LATCH))
        if length != data["length"]:
            problems.append(f"chain {chain} states length {data['length']} but lists {length}")
        lengths[chain] = length
    report("chain ports", not problems,
           f"{len(chains)} chains, scan_in[c] to scan_out[c]" if not problems else "; ".join(problems[:4]))

    # Cover every scan flop once
    flops = {name for name, component in components.items() if fnmatch.fnmatchcase(component["master"], SCAN_FLOP)}
    listed = [member[0] for data in chains.values() for member in data["members"]
              if fnmatch.fnmatchcase(components.get(member[0], {}).get("master", ""), SCAN_FLOP)]
    unknown = [member[0] for data in chains.values() for member in data["members"] if member[0] not in components]
    duplicates = sorted({name for name in listed if listed.count(name) > 1}) if len(listed) != len(set(listed)) else []
    missing = sorted(flops - set(listed))
    report("chain coverage", not unknown and not duplicates and not missing and flops,
           f"{len(flops)} scan flops in the layout, {len(listed)} in the chains, {len(missing)} missing, "
           f"{len(duplicates)} twice, {len(unknown)} unknown"
           + (f" (first: {(missing + duplicates + unknown)[0]})" if missing or duplicates or unknown else ""))

    # Balance the chains
    if lengths:
        longest = max(lengths.values())
        spread = longest - min(lengths.values())
        allowed = max(1, int(BALANCE_FRACTION * longest))
        report("chain balance", spread <= allowed,
               f"lengths {min(lengths.values())} to {longest}, spread {spread}, allowed {allowed}")

    # Trace each chain through the nets
    masters = {key: net for key, net in net_of.items()}
    broken = []
    branch_changes = 0
    unlatched = []
    ends = []
    for chain, data in sorted(chains.items()):
        net = port_net.get(f"scan_in[{chain}]")
        if net is None:
            broken.append(f"chain {chain}: no port scan_in[{chain}]")
            continue
        branch = None
        for name, scan_in, scan_out, _ in data["members"]:
            master = components.get(name, {}).get("master", "")
            if fnmatch.fnmatchcase(master, LATCH):
                continue
            sinks, latches, _ = reach(layout, net, masters)
            target = (name, "SCD") if scan_in is None else (name, f"scan_in[{scan_in}]")
            if target not in sinks:
                broken.append(f"chain {chain}: {target[0]} {target[1]} not reached")
                break
            member_branch = name if master == LANE_MASTER else "top"
            if branch is not None and member_branch != branch:
                branch_changes += 1
                if not latches:
                    unlatched.append(f"chain {chain} before {name}")
            branch = member_branch
            net = net_of.get((name, "Q") if scan_in is None else (name, f"scan_out[{scan_out}]"))
            if net is None:
                broken.append(f"chain {chain}: {name} output unconnected")
                break
        else:
            _, _, ports = reach(layout, net, masters)
            if f"scan_out[{chain}]" not in ports:
                broken.append(f"chain {chain}: scan_out[{chain}] not reached")
            if data["members"]:
                ends.append(data["members"][-1][0])
    report("chain nets", not broken,
           f"{len(chains)} chains traced port to port through the layout's nets"
           if not broken else "; ".join(broken[:3]))
    report("lockup latches", not unlatched,
           f"{branch_changes} changes of clock branch between partitions, {len(unlatched)} without a latch"
           + (f" (first: {unlatched[0]})" if unlatched else ""))

    # Find the synchronizer first stages from the asynchronous inputs
    first_stages = set()
    for port in LEVELS[level]["async_ports"]:
        net = port_net.get(port)
        sinks = reach(layout, net, masters)[0] if net else []
        stages = {instance for instance, pin in sinks if pin == "D"
                  and fnmatch.fnmatchcase(components.get(instance, {}).get("master", ""), "sg13g2_*df*")}
        if not stages:
            raise InputError(f"no synchronizer first stage found behind port {port}")
        first_stages |= stages
    on_end = [name for name in ends if name in first_stages]
    report("chain ends", not on_end,
           f"{len(first_stages)} synchronizer first stages, {len(on_end)} chain ends on one"
           + (f" ({on_end[0]})" if on_end else ""))


def check_layers(level, layout, layers, settings, config):
    expected = LEVELS[level]["max_layer"]
    problems = []
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    if low is None or high is None:
        raise InputError("the settings give no MIN_ROUTING_LAYER or MAX_ROUTING_LAYER")
    if low not in layers or high not in layers:
        raise InputError(f"routing layers {low} and {high} are not in the technology LEF")
    if high != expected:
        problems.append(f"MAX_ROUTING_LAYER {high}, expected {expected}")
    if "FASTROUTE_TCL" not in settings:
        raise InputError("the settings give no FASTROUTE_TCL")
    script = read_text(resolve(settings["FASTROUTE_TCL"], config), "global route script")
    routing = re.findall(r"^\s*set_routing_layers\s+-signal\s+(\S+)", script, re.MULTILINE)
    if routing != ["$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"]:
        problems.append(f"global route script sets signal layers {routing or 'nowhere'}")
    top = layers.index(expected)
    high_layers = set(layers[top + 1:])

    # Check what the layout already holds
    signal_layers = set()
    for pin in layout["pins"].values():
        if pin["use"] not in ("POWER", "GROUND"):
            signal_layers |= {layer for layer, _ in pin["shapes"]}
    for net_layers in layout["net_layers"].values():
        signal_layers |= net_layers
    above = sorted(signal_layers & high_layers)
    if above:
        problems.append(f"signal shapes on {', '.join(above)}")
    if TOP_PIN_LAYER in layout["special_layers"]:
        problems.append(f"supply wires on {TOP_PIN_LAYER}")
    report("routing layers", not problems,
           f"signals {low} to {high}, layout signals on {', '.join(sorted(signal_layers)) or 'no layer yet'}, "
           f"supplies on {', '.join(sorted(layout['special_layers'])) or 'no layer'}"
           if not problems else "; ".join(problems))


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan and scan targets of one level")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the scan-inserted netlist before placement")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True, help="the level's flow settings")
    parser.add_argument("--outline", help="the outline settings the flow wrote, where the level's "
                        "settings do not state the outline")
    parser.add_argument("--chains", required=True, help="scan chain report")
    parser.add_argument("--frozen", required=True, help="the level's frozen outline and pins "
                        "(scripts/freeze_outline.py)")
    args = parser.parse_args()
    print(f"floorplan check of {args.level}: {args.def_path}", flush=True)

    steps = []
    try:
        layers, _, macros = read_lefs(args.lef)
        settings = read_settings(args.config)
        if args.outline:
            settings.update(read_settings(args.outline))
        layout = read_def(args.def_path)
        print(f"read {len(layout['components'])} components, {len(layout['pins'])} pins, "
              f"{len(layout['nets'])} nets", flush=True)
        core_words = settings.get("CORE_AREA", "").split()
        die_words = settings.get("DIE_AREA", "").split()
        if len(core_words) != 4 or len(die_words) != 4:
            raise InputError("the settings give no DIE_AREA or CORE_AREA")
        core = tuple(float(word) for word in core_words)
        die = tuple(float(word) for word in die_words)
        if any(abs(first - second) > 0.005 for first, second in zip(die, layout["die"])):
            report("outline", False, f"DEF die {layout['die']} differs from the settings' {die}")
        else:
            report("outline", True, f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
                   f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
        steps = [
            ("frozen outline", lambda: check_frozen_outline(layout, read_frozen(args.frozen))),
            ("frozen pins", lambda: check_frozen_pins(layout, read_frozen(args.frozen))),
            ("utilization", lambda: check_utilization(args.level, layout, macros, core, "placed")),
            ("keep-outs", lambda: check_keepouts(args.level, layout, macros, settings)),
            ("pin sides", lambda: check_pins(args.level, layout, macros)),
            ("macros", lambda: check_macros(args.level, layout, macros, core)),
            ("chains", lambda: check_chains(args.level, layout, args.chains)),
            ("routing layers", lambda: check_layers(args.level, layout, layers, settings, args.config)),
        ]
        if args.floorplan_def:
            floorplan = read_def(args.floorplan_def, placed=False)
            steps.insert(0, ("utilization floorplan",
                             lambda: check_utilization(args.level, floorplan, macros, core, "floorplan")))
    except (InputError, ValueError, IndexError, KeyError) as error:
        report("inputs", False, str(error))

    # Run every check, and fail one that cannot run
    for name, step in steps:
        try:
            step()
        except (InputError, ValueError, IndexError, KeyError) as error:
            report(name, False, f"cannot check: {error}")

    failed = [name for name, passed in results if not passed]
    print(f"floorplan check of {args.level}: {'FAIL' if failed else 'PASS'} "
          f"({len(results) - len(failed)} of {len(results)} checks pass)", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
