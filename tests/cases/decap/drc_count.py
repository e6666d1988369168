#!/usr/bin/env python3
"""Decap probe markers"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

DECAPS = ("sg13g2_decap_4", "sg13g2_decap_8")
FILLS = ("sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8")

# Markers this close to a cell are charged to it (um)
REACH = 0.05

# The rows stop short of the SRAM by a few sites beside it and one row below it,
# so a decap this close (um) stands on the nearest legal site
MACRO_REACH = 4.0


def fail(message):
    print(f"decap probe: FAIL: {message}")
    sys.exit(1)


def read_sizes(lef_files):
    sizes, name = {}, None
    for lef in lef_files:
        for line in Path(lef).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name and len(words) >= 4:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(def_file, sizes):
    text = Path(def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        fail(f"{def_file} has no COMPONENTS")
    cells = []
    for entry in body.group(1).split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if not found:
            continue
        name, master, x, y, orient = found.groups()
        if master not in sizes:
            fail(f"no LEF size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        cells.append((name, master, (left, bottom, left + width, bottom + height)))
    rows = [(float(x) / units, float(y) / units, int(count) * float(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    if not cells or not rows:
        fail(f"{def_file} holds no placed cells or no rows")
    return cells, rows


def read_markers(report):
    if not Path(report).is_file():
        fail(f"the deck's report {report} is missing")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as problem:
        fail(f"the deck's report {report} can't be read: {problem}")
    categories, items, top = root.find("categories"), root.find("items"), root.findtext("top-cell")
    if root.tag != "report-database" or categories is None or items is None or not top:
        fail(f"{report} is not a KLayout marker database")
    rules = {category.findtext("name").strip("'") for category in categories.iter("category")}
    if len(rules) < 100:
        fail(f"{report} declares {len(rules)} rules, so the deck did not run whole")
    markers = []
    for item in items.findall("item"):
        rule, cell = item.findtext("category", "").strip("'"), item.findtext("cell", "")
        values = " ".join(value.text or "" for value in item.iter("value"))
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", values.split(":", 1)[-1])]
        if not rule or len(numbers) < 2:
            fail(f"a marker of {report} can't be read: {values[:80]}")
        xs, ys = numbers[0::2], numbers[1::2]
        markers.append((rule, cell, (min(xs), min(ys), max(xs), max(ys))))
    return top, rules, markers


def near(box, other, reach=REACH):
    return box[0] - reach <= other[2] and other[0] - reach <= box[2] and box[1] - reach <= other[3] and other[1] - reach <= box[3]


def kind(master):
    if master in DECAPS:
        return master
    if master in FILLS:
        return "fill"
    if master.startswith("sg13g2_"):
        return "logic"
    return "macro"


def coverage(cells, rows, macros):
    """Each decap's surroundings: decap or logic on either side, a row end, the macro beside it."""
    by_row, found = defaultdict(list), defaultdict(Counter)
    for name, master, box in cells:
        if master.startswith("sg13g2_"):
            by_row[round(box[1], 3)].append((box[0], box[2], master))
    ends = defaultdict(set)
    for x, y, length in rows:
        ends[round(y, 3)].update({round(x, 3), round(x + length, 3)})
    for y, placed in by_row.items():
        placed.sort()
        for at, (left, right, master) in enumerate(placed):
            if master not in DECAPS:
                continue
            sides = [placed[at - 1] if at > 0 and abs(placed[at - 1][1] - left) < 1e-3 else None,
                     placed[at + 1] if at + 1 < len(placed) and abs(placed[at + 1][0] - right) < 1e-3 else None]
            for side in sides:
                if side and side[2] in DECAPS:
                    found[master]["abuts a decap"] += 1
                elif side and kind(side[2]) == "logic":
                    found[master]["abuts logic"] += 1
            if round(left, 3) in ends[y] or round(right, 3) in ends[y]:
                found[master]["at a row end"] += 1
            box = (left, y, right, y + 3.78)
            if any(near(box, macro, MACRO_REACH) for macro in macros):
                found[master]["beside the macro"] += 1
            found[master]["placed"] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--variant", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--clean", action="store_true", help="fail on any marker outside the kit macro's own cell")
    parser.add_argument("--decaps", nargs="*", default=[], help="decap cells that must stand in every case")
    parser.add_argument("--summary", help="append a line per rule to this file")
    arguments = parser.parse_args()

    # Read the deck's markers and the placed cells
    top, rules, markers = read_markers(arguments.report)
    cells, rows = read_def(arguments.def_file, read_sizes(arguments.lef))
    masters = Counter(master for _, master, _ in cells)
    macros = [box for _, master, box in cells if kind(master) == "macro"]
    macro_names = {master for _, master, _ in cells if kind(master) == "macro"}
    print(f"decap probe: {arguments.variant}: {len(rules)} rules ran, {len(markers)} markers, top cell {top}")
    print(f"decap probe: {arguments.variant}: cells " + ", ".join(f"{master} {masters[master]}" for master in DECAPS + FILLS))

    # Check that the case holds each decap where it should
    problems = []
    surroundings = coverage(cells, rows, macros)
    for master in DECAPS:
        counts = surroundings.get(master, Counter())
        print(f"decap probe: {arguments.variant}: {master} " + ", ".join(f"{key} {counts[key]}" for key in
              ("placed", "abuts a decap", "abuts logic", "at a row end", "beside the macro")))
        if master in arguments.decaps and any(counts[key] == 0 for key in ("placed", "abuts a decap", "abuts logic", "at a row end", "beside the macro")):
            problems.append(f"{master} misses a case of the probe")
    if any(masters[master] for master in DECAPS if master not in arguments.decaps):
        problems.append("decap cells stand that the variant must not have")

    # Charge each marker to the cells under it
    counted, own = defaultdict(list), Counter()
    for rule, cell, box in markers:
        if cell in macro_names:
            own[rule] += 1
            continue
        if cell != top:
            counted[rule].append((f"inside {cell}", box))
            continue
        under = sorted({kind(master) for _, master, place in cells if near(box, place)})
        counted[rule].append(("+".join(under) or "wiring", box))
    for rule, count in sorted(own.items()):
        print(f"decap probe: {arguments.variant}: {rule} {count} inside the kit's SRAM, not counted")
    total = 0
    lines = []
    for rule, found in sorted(counted.items()):
        total += len(found)
        by_cells = Counter(cells for cells, _ in found)
        print(f"decap probe: {arguments.variant}: {rule} {len(found)}: " + ", ".join(f"{cells} {count}" for cells, count in by_cells.most_common()))
        for cells_under, box in found[:3]:
            print(f"    at ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) near {cells_under}")
        lines.extend(f"{arguments.variant} {rule} {len(found)} {cells} {count}" for cells, count in by_cells.most_common())
    if arguments.summary:
        with open(arguments.summary, "a") as summary:
            summary.write("\n".join(lines or [f"{arguments.variant} none 0 - 0"]) + "\n")
    print(f"decap probe: {arguments.variant}: {total} markers counted")
    if arguments.clean and total:
        problems.append(f"the variant must be clean and has {total} markers")
    if problems:
        fail(f"{arguments.variant}: " + "; ".join(problems))
    print(f"decap probe: {arguments.variant}: done")


if __name__ == "__main__":
    main()
