#!/usr/bin/env python3
"""Band and channel usage tables."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
GROUPS = ["read0", "read1", "read2", "read3", "row_word", "host_word", "row_data", "write_data",
          "table_control", "host", "scan", "clock", "other"]
SRAM_CONTROL = ("A_BM", "A_ADDR", "A_MEN", "A_WEN", "A_REN")
REPEATER = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb|clkbuf)")

# Instance name prefixes of the cells that the flow adds, and what adds them
CAUSES = [
    ("rebuffer", "rebuffer (timing)"),
    ("load_slew", "slew repair"),
    ("max_cap", "capacitance repair"),
    ("fanout", "fanout repair"),
    ("wire", "wire length repair"),
    ("max_length", "wire length repair"),
    ("hold", "hold repair"),
    ("clkbuf", "clock tree"),
    ("clkload", "clock tree"),
    ("clock", "clock tree"),
    ("tck", "tck chain"),
    ("input", "port buffer"),
    ("output", "port buffer"),
    ("scan", "scan port buffer"),
    ("remap", "remap"),
    ("split", "split"),
]

# Log lines that count what each stage added
LOG_LINES = re.compile(r"RSZ-00(26|27|28|32|34|35|36|38|40|59)|GPL-0107|CTS-0018|removed \d+ buffers")


class InputError(Exception):
    pass


def progress(message):
    print(f"strip_usage: {message}", flush=True)


def read_layout(path):
    """Parse the router-side dump."""
    layout = {"layers": {}, "tracks": {}, "macros": [], "rows": [], "gcells": {}, "insts": {},
              "nets": {}, "driver": {}, "loads": defaultdict(list), "ports": defaultdict(list)}
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "design":
                    layout["design"], layout["dbu"] = fields[1], int(fields[2])
                elif kind == "die":
                    layout["die"] = [int(value) for value in fields[1:5]]
                elif kind == "layer":
                    layout["layers"][fields[1]] = (int(fields[2]), fields[3], int(fields[4]))
                elif kind == "tracks":
                    layout["tracks"][fields[1]] = [int(value) for value in fields[2:]]
                elif kind == "gcell_x":
                    layout["gcell_x"] = [int(value) for value in fields[1:]]
                elif kind == "gcell_y":
                    layout["gcell_y"] = [int(value) for value in fields[1:]]
                elif kind == "macro":
                    layout["macros"].append((fields[1], fields[2], *[int(value) for value in fields[3:7]]))
                elif kind == "row":
                    layout["rows"].append([int(value) for value in fields[1:5]])
                elif kind == "gcell":
                    values = fields[3:]
                    layout["gcells"][(int(fields[1]), int(fields[2]))] = {
                        values[i]: (int(values[i + 1]), int(values[i + 2])) for i in range(0, len(values), 3)}
                elif kind == "inst":
                    master, _, x, y, width, height, stage, name = fields[1:9]
                    layout["insts"][name] = (master, int(x) + int(width) // 2, int(y) + int(height) // 2, stage)
                elif kind == "net":
                    net = fields[2]
                    layout["nets"][net] = fields[1]
                elif kind == "pin":
                    direction, signal, inst, term = fields[1:5]
                    if direction == "OUTPUT":
                        layout["driver"][net] = (inst, term)
                    else:
                        layout["loads"][net].append((inst, term, signal))
                elif kind == "port":
                    layout["ports"][net].append((fields[1], fields[2]))
                else:
                    raise InputError(f"{path}:{number}: unknown record {kind}")
            except (ValueError, IndexError) as error:
                raise InputError(f"{path}:{number}: cannot parse ({error})")
    for key in ("design", "die", "gcell_x", "gcell_y"):
        if key not in layout:
            raise InputError(f"{path}: no {key} record")
    if not layout["gcells"] or not layout["nets"]:
        raise InputError(f"{path}: no gcells or nets")
    return layout


def read_guides(path):
    """Parse the guides: net, then rectangles with their layer, in parentheses."""
    guides = defaultdict(list)
    net = None
    inside = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields == ["("]:
                if net is None or inside:
                    raise InputError(f"{path}:{number}: unexpected '('")
                inside = True
            elif fields == [")"]:
                if not inside:
                    raise InputError(f"{path}:{number}: unexpected ')'")
                inside, net = False, None
            elif inside:
                if len(fields) != 5:
                    raise InputError(f"{path}:{number}: cannot parse guide")
                try:
                    guides[net].append((fields[4], *[int(value) for value in fields[:4]]))
                except ValueError:
                    raise InputError(f"{path}:{number}: cannot parse guide")
            elif len(fields) == 1:
                net = fields[0]
            else:
                raise InputError(f"{path}:{number}: cannot parse guide")
    if inside:
        raise InputError(f"{path}: ends inside a net")
    if not guides:
        raise InputError(f"{path}: no guides")
    return guides


def read_adjustments(path):
    text = Path(path).read_text()
    match = re.search(r"^export TOP_LAYER_ADJUSTMENTS\s*=\s*(.+)$", text, re.M)
    if not match:
        raise InputError(f"{path}: no TOP_LAYER_ADJUSTMENTS")
    fields = match.group(1).split()
    adjustments = {fields[i]: float(fields[i + 1]) for i in range(0, len(fields), 2)}
    channel = re.search(r"^export TOP_CHANNEL_ADJUSTMENTS\s*=\s*(.*)$", text, re.M)
    fields = channel.group(1).split() if channel else []
    return adjustments, {fields[i]: float(fields[i + 1]) for i in range(0, len(fields), 2)}


def plain(name):
    return name.replace("\\", "")


def is_repeater(layout, inst):
    return inst in layout["insts"] and REPEATER.match(layout["insts"][inst][0]) is not None


def find_root(layout, net):
    """Trace a net back through buffers and inverters to its source net."""
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = layout["driver"].get(net)
        if driver is None or not is_repeater(layout, driver[0]):
            return net
        inputs = layout["repeater_input"].get(driver[0])
        if inputs is None:
            return net
        net = inputs
    return net


def classify(layout):
    """Give each net the group of its source net and of all the loads of its repeater tree."""
    progress("tracing repeater chains")
    layout["repeater_input"] = {}
    for net, loads in layout["loads"].items():
        for inst, term, _ in loads:
            if is_repeater(layout, inst):
                layout["repeater_input"][inst] = net
    roots = {net: find_root(layout, net) for net in layout["nets"]}
    tree_loads = defaultdict(list)
    tree_nets = defaultdict(list)
    for net, root in roots.items():
        tree_nets[root].append(net)
        for inst, term, signal in layout["loads"].get(net, []):
            if not is_repeater(layout, inst):
                tree_loads[root].append((inst, term, signal))
    sram_index = {}
    for name, master, *_ in layout["macros"]:
        match = re.match(r"u_table\.u_ram(\d)\.", name)
        if match:
            sram_index[name] = int(match.group(1))

    root_group = {}
    for root, nets in tree_nets.items():
        name = plain(root)
        loads = tree_loads[root]
        driver = layout["driver"].get(root)
        ports = [port for net in nets for _, port in layout["ports"].get(net, [])]
        clock_loads = sum(1 for _, _, signal in loads if signal == "CLOCK")
        if (layout["nets"][root] == "CLOCK" or re.search(r"clk|clknet|^tck", name)
                or (loads and clock_loads * 2 > len(loads))):
            group = "clock"
        elif (match := re.match(r"u_table\.output_q\[(\d)\]", name)):
            group = f"read{match.group(1)}"
        elif driver and driver[0] in sram_index and driver[1].startswith("A_DOUT"):
            group = f"read{sram_index[driver[0]]}"
        elif name.startswith("u_table.row_data"):
            group = "row_data"
        elif name.startswith("u_table.bus_data_q") or any(
                inst in sram_index and term.startswith("A_DIN") for inst, term, _ in loads):
            group = "write_data"
        elif any(inst in sram_index and term.startswith(SRAM_CONTROL) for inst, term, _ in loads):
            group = "table_control"
        elif re.match(r"(u_axi|u_regfile|host_)", name) or any(port.startswith("s_axi") for port in ports):
            group = "host"
        elif "scan" in name or any(port.startswith("scan") for port in ports) or (
                loads and not ports and all(term in ("SE", "SCE", "SCD", "SI") for _, term, _ in loads)):
            group = "scan"
        else:
            group = "other"
        root_group[root] = group

    # Find the pairs' row and host words
    # A word's source gate takes a read word and a select that comes, within two
    # gates, from the pair's row bank copy or from its host bank copy and half.
    inputs = defaultdict(set)
    for net, loads in layout["loads"].items():
        for inst, _, _ in loads:
            inputs[inst].add(roots[net])

    def reaches(net, pattern, depth):
        if pattern.search(plain(net)):
            return True
        driver = layout["driver"].get(net)
        if depth == 0 or driver is None:
            return False
        return any(reaches(source, pattern, depth - 1) for source in inputs.get(driver[0], ()))

    row_select = re.compile(r"u_table\.(west|east)_row_bank_q")
    host_select = re.compile(r"u_table\.((west|east)_host_bank_q|bus_half_q)")
    for root, group in root_group.items():
        driver = layout["driver"].get(root)
        if group != "other" or driver is None or driver[0] not in layout["insts"]:
            continue
        sources = inputs.get(driver[0], set())
        if not any(root_group.get(source, "").startswith("read") for source in sources):
            continue
        if any(reaches(source, row_select, 2) for source in sources):
            root_group[root] = "row_word"
        elif any(reaches(source, host_select, 2) for source in sources):
            root_group[root] = "host_word"

    # Follow a word through the gates after its first select
    for _ in range(3):
        for root, group in root_group.items():
            driver = layout["driver"].get(root)
            if group != "other" or driver is None or driver[0] not in layout["insts"]:
                continue
            words = {root_group.get(source) for source in inputs.get(driver[0], ())} & {"row_word", "host_word"}
            if len(words) == 1:
                root_group[root] = words.pop()
    return {net: root_group[root] for net, root in roots.items()}, roots


def band_geometry(layout):
    """Find the SRAMs, the band, its strips and the channels."""
    srams = sorted((m for m in layout["macros"] if re.match(r"u_table\.u_ram\d", m[0])), key=lambda m: m[2])
    lanes = [m for m in layout["macros"] if m not in srams]
    if len(srams) != 4 or len(lanes) != 4:
        raise InputError(f"expected four SRAMs and four lanes, found {len(srams)} and {len(lanes)}")
    middle = (layout["die"][1] + layout["die"][3]) // 2
    south = sorted((m for m in lanes if m[5] < middle), key=lambda m: m[2])
    north = sorted((m for m in lanes if m[3] > middle), key=lambda m: m[2])
    if len(south) != 2 or len(north) != 2:
        raise InputError("expected two lanes south and two north of the band")
    band = (max(m[5] for m in south), min(m[3] for m in north))
    sram_bottom = min(m[3] for m in srams)
    sram_top = max(m[5] for m in srams)
    return {
        "srams": srams,
        "band": band,
        "strip": (band[0], sram_bottom),
        "over": (sram_bottom, min(sram_top, band[1])),
        "channels": {
            "south": (south[0][4], south[1][2], layout["die"][1], band[0]),
            "north": (north[0][4], north[1][2], band[1], layout["die"][3]),
        },
    }


def cells_within(grid, low, high):
    """Gcell indices whose centres lie within [low, high]."""
    return [i for i in range(len(grid) - 1) if low <= (grid[i] + grid[i + 1]) / 2 <= high]


def span(grid, cells):
    return grid[cells[0]], grid[cells[-1] + 1]


def nearest_boundary(grid, value):
    return min(range(1, len(grid) - 1), key=lambda i: abs(grid[i] - value))


def make_cuts(layout, geometry):
    """Vertical cuts at the west edge, middle and east edge of each strip, and channel cuts."""
    grid_x, grid_y = layout["gcell_x"], layout["gcell_y"]
    regions = {name: cells_within(grid_y, *geometry[name]) for name in ("strip", "over")}
    cuts = []
    for index, (name, _, x0, _, x1, _) in enumerate(geometry["srams"]):
        inside = [i for i in range(1, len(grid_x) - 1) if x0 <= grid_x[i] <= x1]
        for position, boundary in (("west", inside[0]), ("middle", nearest_boundary(grid_x, (x0 + x1) / 2)),
                                   ("east", inside[-1])):
            for region, cells in regions.items():
                cuts.append({"name": f"ram{index} {position}", "region": region, "axis": "x",
                             "boundary": boundary, "at": grid_x[boundary], "cells": cells,
                             "span": span(grid_y, cells)})
    # Take the climb line above the gcell of the SRAMs' pin edge, so that pin wires do not count
    climb = next(j for j in range(1, len(grid_y)) if grid_y[j] > geometry["over"][0])
    for index, (name, _, x0, _, x1, _) in enumerate(geometry["srams"]):
        cells = cells_within(grid_x, x0, x1)
        cuts.append({"name": f"ram{index} climb", "region": "climb", "axis": "y", "boundary": climb,
                     "at": grid_y[climb], "cells": cells, "span": (x0, x1)})
    for channel, (x0, x1, y0, y1) in geometry["channels"].items():
        boundary = nearest_boundary(grid_y, (y0 + y1) / 2)
        cells = cells_within(grid_x, x0, x1)
        cuts.append({"name": f"{channel} channel", "region": "channel", "axis": "y", "boundary": boundary,
                     "at": grid_y[boundary], "cells": cells, "span": (x0, x1)})
    return cuts


def count_crossings(guides, cuts, layout):
    """Collect the nets whose guides cross each cut, by layer and gcell."""
    progress("counting crossings")
    grid_x, grid_y = layout["gcell_x"], layout["gcell_y"]
    crossings = [defaultdict(set) for _ in cuts]
    by_axis = {"x": [], "y": []}
    for index, cut in enumerate(cuts):
        by_axis[cut["axis"]].append((index, cut, set(cut["cells"])))
    for net, boxes in guides.items():
        for layer, x0, y0, x1, y1 in boxes:
            for index, cut, cells in by_axis["x"]:
                if x0 < cut["at"] < x1:
                    row = next((j for j in cells if grid_y[j] <= (y0 + y1) / 2 < grid_y[j + 1]), None)
                    if row is not None and y1 - y0 <= grid_y[row + 1] - grid_y[row]:
                        crossings[index][(layer, row)].add(net)
            for index, cut, cells in by_axis["y"]:
                if y0 < cut["at"] < y1:
                    column = next((i for i in cells if grid_x[i] <= (x0 + x1) / 2 < grid_x[i + 1]), None)
                    if column is not None and x1 - x0 <= grid_x[column + 1] - grid_x[column]:
                        crossings[index][(layer, column)].add(net)
    return crossings


def cut_layers(layout, cut):
    """Layers that run across a cut: horizontal ones across a vertical cut, and the reverse."""
    direction = "HORIZONTAL" if cut["axis"] == "x" else "VERTICAL"
    return [layer for layer in LAYERS if layout["layers"][layer][1] == direction]


def capacities(layout, cut, crossing, edge_offset):
    """Raw tracks and the router's capacity per layer across one cut.

    The database keeps, for each gcell and layer, the raw capacity and a usage
    that counts wires, closed tracks and the adjustment's reserve. The router's
    capacity of an edge is therefore capacity - usage + wires.
    """
    result = {}
    low, high = cut["span"]
    for layer in cut_layers(layout, cut):
        tracks = layout["tracks"].get(layer, [])
        raw = sum(1 for track in tracks if low <= track < high)
        capacity = 0
        for cell in cut["cells"]:
            key = ((cut["boundary"] + edge_offset, cell) if cut["axis"] == "x"
                   else (cell, cut["boundary"] + edge_offset))
            gcell = layout["gcells"].get(key)
            if gcell is None or layer not in gcell:
                raise InputError(f"no gcell {key} on {layer}")
            total, used = gcell[layer]
            capacity += total - used + len(crossing.get((layer, cell), ()))
        result[layer] = {"raw": raw, "capacity": capacity}
    return result


def check_edges(layout, cuts):
    """Find which gcell of an edge holds its usage, by matching wires to usage."""
    scores = {}
    for offset in (-1, 0):
        misses = 0
        for cut in cuts:
            crossing = cut["crossing"]
            for cell in cut["cells"]:
                key = (cut["boundary"] + offset, cell) if cut["axis"] == "x" else (cell, cut["boundary"] + offset)
                for layer in cut_layers(layout, cut):
                    total, used = layout["gcells"][key][layer]
                    if used < len(crossing.get((layer, cell), ())):
                        misses += 1
        scores[offset] = misses
    return min(scores, key=scores.get), scores


def stage_cause(name, stage):
    for prefix, cause in CAUSES:
        if name.startswith(prefix):
            return cause
    if stage == "synthesis":
        return "netlist"
    if re.match(r"u_\w", name):
        return "flow hook"
    if re.match(r"_\d+_$", name):
        return "rebuilt logic"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--config", required=True, help="the top's flow settings")
    parser.add_argument("--logs", help="folder of the flow's logs")
    parser.add_argument("--run", default="", help="run name for the tables")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        for path in (args.layout, args.guides, args.config):
            if not Path(path).is_file():
                raise InputError(f"no {path}")
        adjustments, channel_adjustments = read_adjustments(args.config)
        progress(f"reading {args.layout}")
        layout = read_layout(args.layout)
        progress(f"reading {args.guides}")
        guides = read_guides(args.guides)
        unknown = set(guides) - set(layout["nets"])
        if len(unknown) > len(guides) // 100:
            raise InputError(f"{len(unknown)} guided nets are not in the layout dump")
        geometry = band_geometry(layout)
        cuts = make_cuts(layout, geometry)
        crossings = count_crossings(guides, cuts, layout)
        for cut, crossing in zip(cuts, crossings):
            cut["crossing"] = crossing
        edge_offset, scores = check_edges(layout, cuts)
        if scores[edge_offset] > 0:
            raise InputError(f"gcell usage below the guides at {scores[edge_offset]} edges")
        progress(f"edge usage is kept in gcell boundary{edge_offset:+d} (misses {scores})")
        groups, roots = classify(layout)
    except (InputError, OSError) as error:
        print(f"strip_usage: FAIL {error}", file=sys.stderr)
        return 1

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = []
    title = args.run or layout["design"]
    dbu = layout["dbu"]
    um = lambda value: value / dbu
    band, strip = geometry["band"], geometry["strip"]
    report.append(f"Band and channel usage at global route: {title}")
    report.append("layer adjustments " + ", ".join(f"{layer} {value}" for layer, value in adjustments.items()))
    if channel_adjustments:
        report.append("in the channels " + ", ".join(f"{layer} {value}" for layer, value in channel_adjustments.items()))
    report.append(f"band {um(band[0]):.2f} to {um(band[1]):.2f} um, strip {um(strip[0]):.2f} to "
                  f"{um(strip[1]):.2f} um, gcell {um(layout['gcell_x'][1] - layout['gcell_x'][0]):.1f} um")
    for cut in cuts:
        if cut["axis"] == "x":
            report.append(f"  {cut['name']} {cut['region']}: x = {um(cut['at']):.1f} um, rows "
                          f"{um(cut['span'][0]):.1f} to {um(cut['span'][1]):.1f} um")
        else:
            report.append(f"  {cut['name']}: y = {um(cut['at']):.1f} um, x {um(cut['span'][0]):.1f} to "
                          f"{um(cut['span'][1]):.1f} um, gcell columns {len(cut['cells'])}")

    # Write nets by cut, layer and group
    # A layer that runs along a cut carries no net across it and is left out.
    progress("writing tables")
    table = []
    with open(out / "cuts.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["cut", "region", "at_um", "layer", "raw_tracks", "router_capacity", "nets"] + GROUPS)
        for cut in cuts:
            caps = capacities(layout, cut, cut["crossing"], edge_offset)
            layer_nets = defaultdict(set)
            for (layer, _), nets in cut["crossing"].items():
                layer_nets[layer] |= nets
            stray = set(layer_nets) - set(caps)
            if stray:
                progress(f"{cut['name']} {cut['region']}: guides along the cut on {sorted(stray)}, not counted")
            rows = [(layer, layer_nets[layer], caps[layer]["raw"], caps[layer]["capacity"]) for layer in caps]
            rows.append(("all", set().union(*(nets for _, nets, _, _ in rows)),
                         sum(row[2] for row in rows), sum(row[3] for row in rows)))
            for layer, nets, raw, capacity in rows:
                counts = Counter(groups.get(net, "other") for net in nets)
                writer.writerow([cut["name"], cut["region"], f"{um(cut['at']):.1f}", layer, raw, capacity,
                                 len(nets)] + [counts[g] for g in GROUPS])
                table.append((cut, layer, raw, capacity, len(nets), counts))

    # Summarize each region by group and by layer
    short = ["r0", "r1", "r2", "r3", "rword", "hword", "row", "wdat", "ctrl", "host", "scan", "clk", "oth"]
    if len(short) != len(GROUPS):
        raise InputError("the summary's column names do not match the groups")
    titles = {"strip": "vertical cuts through the strip rows", "over": "vertical cuts through the rows over the SRAMs",
              "climb": "the line between strip and SRAM rows, within each SRAM's width",
              "channel": "the mid-height line of each channel"}
    for region, title in titles.items():
        entries = [entry for entry in table if entry[0]["region"] == region]
        layers = [layer for layer in LAYERS if any(entry[1] == layer for entry in entries)]
        report.append("")
        report.append(f"Nets across {title}, by group")
        report.append(f"{'cut':14} {'nets':>5} " + " ".join(f"{name:>5}" for name in short))
        for cut, layer, raw, capacity, nets, counts in entries:
            if layer == "all":
                report.append(f"{cut['name']:14} {nets:5d} " + " ".join(f"{counts[g]:5d}" for g in GROUPS))
        report.append("")
        report.append(f"Nets / router capacity / raw tracks across {title}, by layer")
        report.append(f"{'cut':14} " + " ".join(f"{layer:>14}" for layer in layers + ["all"]))
        cells = defaultdict(dict)
        for cut, layer, raw, capacity, nets, counts in entries:
            cells[cut["name"]][layer] = f"{nets}/{capacity}/{raw}"
        for name, row in cells.items():
            report.append(f"{name:14} " + " ".join(f"{row[layer]:>14}" for layer in layers + ["all"]))

    # Count repeaters in the strips by stage, cause and served group
    strip_insts = defaultdict(list)
    for name, (master, x, y, stage) in layout["insts"].items():
        if not REPEATER.match(master) or not strip[0] <= y <= strip[1]:
            continue
        for index, sram in enumerate(geometry["srams"]):
            if sram[2] <= x <= sram[4]:
                strip_insts[index].append(name)
    output_net = {}
    for net, (inst, term) in layout["driver"].items():
        output_net[inst] = net
    with open(out / "repeaters.csv", "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["strip", "instance", "master", "first_stage", "cause", "group", "source_net"])
        summary = defaultdict(Counter)
        totals = Counter()
        for index in sorted(strip_insts):
            for name in sorted(strip_insts[index]):
                master, _, _, stage = layout["insts"][name]
                stage = "global_route" if stage == "-" else stage
                net = output_net.get(name)
                group = groups.get(net, "other") if net else "other"
                cause = stage_cause(name, stage)
                writer.writerow([f"ram{index}", plain(name), master, stage, cause, group,
                                 plain(roots.get(net, "")) if net else ""])
                summary[(stage, cause)][group] += 1
                totals[f"ram{index}"] += 1
    report.append("")
    report.append("Repeaters in the strips under the SRAMs: " +
                  ", ".join(f"{k} {v}" for k, v in sorted(totals.items())) + f", total {sum(totals.values())}")
    report.append(f"{'first stage':14} {'cause':20} {'all':>5} " + " ".join(f"{s:>5}" for s in short))
    for (stage, cause), counts in sorted(summary.items(), key=lambda item: -sum(item[1].values())):
        report.append(f"{stage:14} {cause:20} {sum(counts.values()):5d} " +
                      " ".join(f"{counts[g]:5d}" for g in GROUPS))

    # Quote the lines of the logs that count what each stage added
    if args.logs:
        report.append("")
        report.append("Log lines on inserted and removed cells")
        for stage in ("3_3_place_gp", "3_4_place_resized", "4_1_cts", "5_1_grt"):
            path = Path(args.logs) / f"{stage}.log"
            if not path.is_file():
                print(f"strip_usage: FAIL no {path}", file=sys.stderr)
                return 1
            for line in path.read_text(errors="replace").splitlines():
                if LOG_LINES.search(line):
                    report.append(f"  {stage}: {line.strip()[:150]}")

    (out / "summary.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    progress(f"wrote {out}/cuts.csv, repeaters.csv and summary.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
