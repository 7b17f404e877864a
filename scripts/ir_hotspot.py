import argparse
import csv
import math
import re
import statistics
import sys
from pathlib import Path


class InputError(Exception):
    pass


# CELL KINDS
# Names come from the top's clock script (trunk, taps, pads), the tree builder (clkbuf, clkload), port
# buffering (input, output), hold repair (hold) and setup repair (rebuffer, split).
def cell_kind(instance, cell):
    if not re.search(r"_ASAP7_75t_(R|L|SL)$", cell):
        return "block"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    if instance.startswith("clk_trunk_"):
        return "clock trunk"
    if re.match(r"clk_(top|ring)_.*_pad_\d+$|clk_group_pad_\d+$", instance):
        return "clock pad"
    if instance.startswith(("clk_top_", "clk_ring_")):
        return "clock tap"
    if instance.startswith(("clkbuf_", "clkload")):
        return "clock tree"
    if cell.startswith("ICG"):
        return "clock gate"
    if re.match(r"(input|output)\d+$", instance):
        return "port buffer"
    if re.match(r"hold\d+$", instance):
        return "hold"
    if re.match(r"(rebuffer|split)\d+$", instance):
        return "repair buffer"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "register"
    return "logic " + {"R": "RVT", "L": "LVT", "SL": "SLVT"}[cell.rsplit("_", 1)[1]]


def threshold(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else "block"


# SIGN-OFF OUTPUTS
def read_supply(log_path):
    text = log_path.read_text()
    match = re.search(r"Supply voltage\s*:\s*(\S+) V", text)
    if not match:
        raise InputError(f"{log_path}: no supply voltage line")
    return float(match.group(1))


def read_power(path):
    power = {}
    with path.open() as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header is None or header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise InputError(f"{path}: header is not instance, cell, ..., total_w")
        total = header.index("total_w")
        for number, row in enumerate(rows, 2):
            try:
                power[row[0]] = (row[1], float(row[total]))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsable line")
    return power


def read_voltages(path):
    nodes = []
    with path.open() as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[0] != "Instance" or header[-1] != "Voltage":
            raise InputError(f"{path}: header is not Instance, ..., Voltage")
        for number, row in enumerate(rows, 2):
            try:
                nodes.append((row[0].replace("\\", ""), row[2], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unparsable line")
    if not nodes:
        raise InputError(f"{path}: no nodes")
    return nodes


def load_run(label, folder, net):
    folder = Path(folder)
    supply = read_supply(folder / "ir" / "VDD.log")
    ground = read_supply(folder / "ir" / f"{net}.log") == 0.0
    power = read_power(folder / "power" / "instances.tsv")
    cells = []
    for instance, layer, x, y, volts in read_voltages(folder / "ir" / f"{net}.voltage.csv"):
        if instance not in power:
            raise InputError(f"{folder}: {instance} has a voltage and no power")
        cell, watts = power[instance]
        drop = volts if ground else supply - volts
        cells.append({"instance": instance, "cell": cell, "kind": cell_kind(instance, cell), "layer": layer,
                      "x": x, "y": y, "drop_mv": drop * 1000, "current_ua": watts / supply * 1e6})
    return {"label": label, "supply": supply, "cells": cells}


# LAYOUT
def def_section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        raise InputError(f"{path}: no {name} section")
    return match.group(1)


def read_grid(path, net):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS line")
    scale = float(units.group(1))

    # via layers
    via_layers = {}
    for statement in def_section(text, "VIAS", path).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", statement, re.M)
        if not name:
            continue
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        if layers:
            numbers = {}
            for key in ("CUTSIZE", "CUTSPACING", "ROWCOL"):
                field = re.search(rf"\+ {key} (\d+) (\d+)", statement)
                if not field:
                    raise InputError(f"{path}: via {name.group(1)} has no {key}")
                numbers[key] = [int(field.group(1)), int(field.group(2))]
            rows, columns = numbers["ROWCOL"]
            width = columns * numbers["CUTSIZE"][0] + (columns - 1) * numbers["CUTSPACING"][0]
            height = rows * numbers["CUTSIZE"][1] + (rows - 1) * numbers["CUTSPACING"][1]
            via_layers[name.group(1)] = ((layers.group(1), layers.group(2)), width / scale / 2, height / scale / 2)
        else:
            metals = sorted(set(re.findall(r"RECT (M\d+)", statement)), key=lambda layer: int(layer[1:]))
            corners = [int(value) for box in re.findall(r"RECT \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
                       for value in box]
            half_width = max(abs(value) for value in corners[0::2]) / scale
            half_height = max(abs(value) for value in corners[1::2]) / scale
            via_layers[name.group(1)] = ((metals[0], metals[-1]), half_width, half_height)

    # straps and vias of the net
    straps = []
    vias = []
    for statement in def_section(text, "SPECIALNETS", path).split(";"):
        name = re.search(r"^\s*-\s+(\S+)", statement, re.M)
        if not name or name.group(1) != net:
            continue
        for segment in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            words = segment.split()
            points = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", segment)
            shape = words[words.index("SHAPE") + 1] if "SHAPE" in words else ""
            if len(points) == 1:
                via = segment.rsplit(")", 1)[1].split()[0]
                if via not in via_layers:
                    raise InputError(f"{path}: via {via} is not defined")
                layers, half_width, half_height = via_layers[via]
                x, y = int(points[0][0]) / scale, int(points[0][1]) / scale
                vias.append((layers, x - half_width, y - half_height, x + half_width, y + half_height))
            elif len(points) == 2 and shape == "STRIPE":
                x1, y1 = int(points[0][0]), int(points[0][1])
                x2 = x1 if points[1][0] == "*" else int(points[1][0])
                y2 = y1 if points[1][1] == "*" else int(points[1][1])
                straps.append({"layer": words[0], "width": int(words[1]) / scale,
                               "x1": min(x1, x2) / scale, "y1": min(y1, y2) / scale,
                               "x2": max(x1, x2) / scale, "y2": max(y1, y2) / scale})

    # pins of the net
    pins = []
    for statement in def_section(text, "PINS", path).split(";"):
        if not re.search(rf"\+ NET {re.escape(net)}\b", statement):
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", statement)
        if not place or place.group(3) != "N":
            raise InputError(f"{path}: pin of {net} is not placed in orientation N")
        origin_x, origin_y = int(place.group(1)), int(place.group(2))
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
            pins.append((layer, (origin_x + int(x1)) / scale, (origin_y + int(y1)) / scale,
                         (origin_x + int(x2)) / scale, (origin_y + int(y2)) / scale))
    if not straps:
        raise InputError(f"{path}: no straps on {net}")
    return straps, vias, pins


# REPORT
def table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(str(value) for value in row) + " |" for row in rows]
    return "\n".join(lines)


def worst_node(cells, kinds=None):
    chosen = [cell for cell in cells if kinds is None or cell["kind"] not in kinds]
    return max(chosen, key=lambda cell: cell["drop_mv"])


def near(cells, x, y, radius):
    return [cell for cell in cells if math.hypot(cell["x"] - x, cell["y"] - y) <= radius]


def strap_rows(straps, x, y, radius):
    rows = []
    for layer in sorted({strap["layer"] for strap in straps}, key=lambda layer: int(layer[1:])):
        vertical = [strap for strap in straps if strap["layer"] == layer and strap["x1"] == strap["x2"]
                    and strap["y1"] <= y + radius and strap["y2"] >= y - radius]
        horizontal = [strap for strap in straps if strap["layer"] == layer and strap["y1"] == strap["y2"]
                      and strap["x1"] <= x + radius and strap["x2"] >= x - radius]
        for direction, group, across in (("vertical", vertical, x), ("horizontal", horizontal, y)):
            if not group:
                continue
            places = sorted({strap["x1" if direction == "vertical" else "y1"] for strap in group})
            window = [place for place in places if abs(place - across) <= radius]
            pitch = statistics.median(b - a for a, b in zip(window, window[1:])) if len(window) > 1 else None
            key = "x1" if direction == "vertical" else "y1"
            nearest = min(group, key=lambda strap: abs(strap[key] - across))
            place = nearest[key]
            span = (nearest["y1"], nearest["y2"]) if direction == "vertical" else (nearest["x1"], nearest["x2"])
            rows.append([layer, direction, len(window), f"{pitch:.2f}" if pitch else "-", f"{nearest['width']:.3f}",
                         f"{place:.3f}", f"{span[0]:.2f} to {span[1]:.2f}", f"{abs(place - across):.2f}"])
    return rows


def box_distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def via_rows(vias, x, y):
    rows = []
    for layers in sorted({via[0] for via in vias}, key=lambda pair: int(pair[0][1:])):
        group = [via for via in vias if via[0] == layers]
        nearest = min(group, key=lambda via: box_distance(via[1:], x, y))
        extent = f"({nearest[1]:.3f}, {nearest[2]:.3f}) to ({nearest[3]:.3f}, {nearest[4]:.3f})"
        rows.append([f"{layers[0]} to {layers[1]}", extent, f"{box_distance(nearest[1:], x, y):.2f}"])
    return rows


def report(runs, grids, net, centre, radii, top):
    print(f"# Static drop on {net} near ({centre[0]:.3f}, {centre[1]:.3f})\n")

    # worst nodes
    rows = []
    for run in runs:
        for scope, node in (("all", worst_node(run["cells"])), ("cells", worst_node(run["cells"], {"block"}))):
            rows.append([run["label"], scope, node["instance"], node["cell"], f"{node['x']:.3f}", f"{node['y']:.3f}",
                         node["layer"], f"{node['drop_mv']:.2f}", f"{node['drop_mv'] / run['supply'] / 10:.2f}"])
    print(table(["run", "scope", "instance", "cell", "x", "y", "layer", "drop (mV)", "drop (%)"], rows) + "\n")

    # current by kind
    header = ["kind"] + [f"{run['label']} {radius} um (uA)" for run in runs for radius in radii]
    kinds = sorted({cell["kind"] for run in runs for cell in run["cells"]} - {"fill and taps"})
    sums = {(run["label"], radius): {} for run in runs for radius in radii}
    counts = {(run["label"], radius): {} for run in runs for radius in radii}
    for run in runs:
        for radius in radii:
            for cell in near(run["cells"], *centre, radius):
                key = (run["label"], radius)
                sums[key][cell["kind"]] = sums[key].get(cell["kind"], 0) + cell["current_ua"]
                if cell["current_ua"] > 0:
                    counts[key][cell["kind"]] = counts[key].get(cell["kind"], 0) + 1
    rows = []
    for kind in kinds + ["total"]:
        row = [kind]
        for run in runs:
            for radius in radii:
                key = (run["label"], radius)
                if kind == "total":
                    row.append(f"{sum(sums[key].values()):.1f} ({sum(counts[key].values())})")
                else:
                    row.append(f"{sums[key].get(kind, 0):.1f} ({counts[key].get(kind, 0)})")
        rows.append(row)
    print("Current drawn within each radius, with the number of cells drawing it:\n")
    print(table(header, rows) + "\n")

    # current by threshold voltage
    rows = []
    for flavour in ("RVT", "LVT", "SLVT"):
        row = [flavour]
        for run in runs:
            for radius in radii:
                chosen = [cell for cell in near(run["cells"], *centre, radius) if threshold(cell["cell"]) == flavour]
                current = sum(cell["current_ua"] for cell in chosen)
                row.append(f"{current:.1f} ({sum(1 for cell in chosen if cell['current_ua'] > 0)})")
        rows.append(row)
    print(table(["threshold"] + header[1:], rows) + "\n")

    # largest consumers
    for run in runs:
        chosen = sorted(near(run["cells"], *centre, max(radii)), key=lambda cell: -cell["current_ua"])[:top]
        rows = [[cell["instance"], cell["cell"], cell["kind"], f"{cell['x']:.3f}", f"{cell['y']:.3f}",
                 f"{math.hypot(cell['x'] - centre[0], cell['y'] - centre[1]):.1f}", f"{cell['current_ua']:.2f}",
                 f"{cell['drop_mv']:.2f}"] for cell in chosen]
        print(f"Largest consumers within {max(radii)} um, {run['label']}:\n")
        print(table(["instance", "cell", "kind", "x", "y", "distance (um)", "current (uA)", "drop (mV)"], rows) + "\n")

    # straps, vias and pins
    for label, (straps, vias, pins) in grids.items():
        print(f"Straps of {net} within {max(radii)} um, {label} (pitch among those in the window):\n")
        print(table(["layer", "direction", "count", "pitch (um)", "width (um)", "nearest at", "nearest spans",
                     "distance (um)"], strap_rows(straps, *centre, max(radii))) + "\n")
        print(f"Nearest via of each pair of layers, {label}:\n")
        print(table(["layers", "at", "distance (um)"], via_rows(vias, *centre)) + "\n")
        if pins:
            nearest = min(pins, key=lambda pin: box_distance(pin[1:], *centre))
            distance = box_distance(nearest[1:], *centre)
            layers = sorted({pin[0] for pin in pins})
            print(f"Supply pins of {net}, {label}: {len(pins)} shapes on {', '.join(layers)}, nearest "
                  f"({nearest[1]:.3f}, {nearest[2]:.3f}) to ({nearest[3]:.3f}, {nearest[4]:.3f}), "
                  f"{distance:.2f} um away\n")


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser(description="Cells and straps around the worst static drop of a sign-off run.")
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LABEL", "SIGNOFF_DIR", "DEF"),
                        help="a sign-off output folder (with ir/ and power/) and the DEF it judged; repeat to compare")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--radius", type=float, nargs="+", default=[20.0, 50.0])
    parser.add_argument("--top", type=int, default=15)
    parser.add_argument("--at", type=float, nargs=2, metavar=("X", "Y"),
                        help="centre in um; default the worst standard-cell node of the first run")
    arguments = parser.parse_args()

    try:
        runs = [load_run(label, folder, arguments.net) for label, folder, _ in arguments.run]
        grids = {label: read_grid(layout, arguments.net) for label, _, layout in arguments.run}
    except (InputError, OSError) as error:
        sys.exit(f"ir_hotspot: {error}")

    if arguments.at:
        centre = tuple(arguments.at)
    else:
        node = worst_node(runs[0]["cells"], {"block"})
        centre = (node["x"], node["y"])
    radii = [int(radius) if radius.is_integer() else radius for radius in sorted(arguments.radius)]
    report(runs, grids, arguments.net, centre, radii, arguments.top)


if __name__ == "__main__":
    main()
