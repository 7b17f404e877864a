import argparse
import concurrent.futures
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

KIT_KLAYOUT = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout")
LAYOUTS = None  # start layout, its top, changed layout, its top
PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLK"}


def fail(message):
    print(f"gds_layer_changes: {message}", file=sys.stderr)
    sys.exit(2)


def layer_name(names, key):
    return names.get(key, f"{key[0]}/{key[1]}")


def um(value, dbu):
    return f"{value * dbu:.4f}"


# LAYER NAMES
# The technology's LEF/DEF map names the routing layers as the flow writes them (M1, V1, M1.PIN). The
# layer properties name the rest of the kit's layers, such as the cells' front-end layers.
def layer_names(lyt, lyp):
    names = {}
    try:
        technology_text = open(lyt).read()
        properties_text = open(lyp).read()
    except OSError as error:
        fail(f"cannot read the layer map: {error}")
    lefdef = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", technology_text, re.S)
    if not lefdef:
        fail(f"{lyt} has no LEF/DEF layer map")
    for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", lefdef.group(1)):
        names.setdefault((int(layer), int(datatype)), name)
    for block in re.findall(r"<properties>(.*?)</properties>", properties_text, re.S):
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", block)
        label = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.+?)\s*</name>", block)
        if not source or not label:
            continue
        words = label.group(1).split()
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            name = words[0] + PURPOSES[words[-1].lower()]
        else:
            name = "_".join(words)
        names.setdefault((int(source.group(1)), int(source.group(2))), name)
    if not names:
        fail(f"no layer names in {lyt} or {lyp}")
    return names


# SAME HIERARCHY
# A layer on which every cell holds the same shapes, and places the same cells that draw on it at the
# same places, is the same when flat. Only the other layers go through the XOR.
def placements(layout, top):
    cells = {}
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        children = {}
        for instance in cell.each_inst():
            # The array's text begins with the child's index, which differs between layouts
            children.setdefault(instance.cell_index, []).append(str(instance.cell_inst).split(" ", 1)[1])
        cells[cell.name] = (cell, {layout.cell(child).name: sorted(places) for child, places in children.items()})
    return cells


def shape_keys(cell, index):
    return sorted("text " + str(shape.text) if shape.is_text() else str(shape.polygon)
                  for shape in cell.shapes(index).each())


def same_hierarchy(key, start, start_cells, changed, changed_cells):
    start_index = start.layer(db.LayerInfo(*key))
    changed_index = changed.layer(db.LayerInfo(*key))
    for name in set(start_cells) | set(changed_cells):
        start_cell, start_children = start_cells.get(name, (None, {}))
        changed_cell, changed_children = changed_cells.get(name, (None, {}))
        start_draws = start_cell is not None and not start_cell.bbox(start_index).empty()
        changed_draws = changed_cell is not None and not changed_cell.bbox(changed_index).empty()
        if not start_draws and not changed_draws:
            continue
        if start_draws != changed_draws:
            return False
        if shape_keys(start_cell, start_index) != shape_keys(changed_cell, changed_index):
            return False
        for child in set(start_children) | set(changed_children):
            draws = any(child in cells and not cells[child][0].bbox(index).empty()
                        for cells, index in ((start_cells, start_index), (changed_cells, changed_index)))
            if draws and start_children.get(child) != changed_children.get(child):
                return False
    return True


def has_labels(layout, index):
    return any(True for cell in layout.each_cell() for _ in cell.shapes(index).each(db.Shapes.STexts))


def compare_layer(key):
    started = time.time()
    start, start_top, changed, changed_top = LAYOUTS
    start_index = start.layer(db.LayerInfo(*key))
    changed_index = changed.layer(db.LayerInfo(*key))
    store = db.DeepShapeStore()
    difference = db.Region(start_top.begin_shapes_rec(start_index), store) ^ \
        db.Region(changed_top.begin_shapes_rec(changed_index), store)
    difference.flatten()
    area = difference.area() * start.dbu * start.dbu
    box = difference.bbox()

    labels = 0
    if has_labels(start, start_index) or has_labels(changed, changed_index):
        start_labels = db.Texts(start_top.begin_shapes_rec(start_index), store)
        changed_labels = db.Texts(changed_top.begin_shapes_rec(changed_index), store)
        moved_labels = start_labels.polygons(1) ^ changed_labels.polygons(1)
        moved_labels.flatten()
        labels = moved_labels.count()
        box += moved_labels.bbox()
    corners = None if box.empty() else (box.left, box.bottom, box.right, box.top)
    return key, area, labels, corners, time.time() - started


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    return layout, top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start_gds")
    parser.add_argument("changed_gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--expect", help="names of the layers that must change, and no others, such as 'M1 V1 M2'")
    parser.add_argument("--lyt", default=os.path.join(KIT_KLAYOUT, "asap7.lyt"))
    parser.add_argument("--lyp", default=os.path.join(KIT_KLAYOUT, "asap7.lyp"))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    started = time.time()

    names = layer_names(args.lyt, args.lyp)
    numbers = {name: key for key, name in names.items()}
    expected = set()
    for token in (args.expect or "").split():
        found = re.fullmatch(r"(\d+)/(\d+)", token)
        key = (int(found.group(1)), int(found.group(2))) if found else numbers.get(token)
        if key is None:
            fail(f"--expect names {token}, which is no layer of the map")
        expected.add(key)
    if args.expect is not None and not expected:
        fail("--expect names no layer")

    start, start_top = read_layout(args.start_gds, args.top)
    changed, changed_top = read_layout(args.changed_gds, args.top)
    if abs(start.dbu - changed.dbu) > 1e-12:
        fail(f"database units differ: {start.dbu} um against {changed.dbu} um")
    dbu = start.dbu
    print(f"read both layouts in {time.time() - started:.1f} s")

    # LAYER XOR
    # A layer that differs in the hierarchy takes both hierarchies whole into a deep shape store, so every
    # via and cell instance adds its shapes to its own layers and the XOR is that of the flat masks. Labels
    # draw nothing on a mask and are compared apart, by position, as small squares, so a moved label counts
    # at both ends. These layers are shared out between forked processes, which inherit both layouts.
    keys = set()
    for layout in (start, changed):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    for key in keys:
        for layout in (start, changed):
            layout.layer(db.LayerInfo(*key))
    start_cells = placements(start, start_top)
    changed_cells = placements(changed, changed_top)
    results = {key: (0.0, 0, None, "hierarchy") for key in keys
               if same_hierarchy(key, start, start_cells, changed, changed_cells)}
    xor_keys = sorted(keys - set(results))
    print(f"{len(results)} layers with the same hierarchy, {len(xor_keys)} for the XOR after "
          f"{time.time() - started:.1f} s: {' '.join(layer_name(names, key) for key in xor_keys)}")

    global LAYOUTS
    LAYOUTS = (start, start_top, changed, changed_top)
    context = multiprocessing.get_context("fork")
    try:
        with concurrent.futures.ProcessPoolExecutor(args.threads, mp_context=context) as pool:
            for key, area, labels, box, seconds in pool.map(compare_layer, xor_keys):
                results[key] = (area, labels, box, "XOR")
                print(f"  {layer_name(names, key):10s} {key[0]:3d}/{key[1]:<4d} {area:12.4f} um2 "
                      f"{labels:6d} labels {seconds:6.1f} s", flush=True)
    except (RuntimeError, concurrent.futures.process.BrokenProcessPool) as error:
        fail(f"the XOR stopped: {error}")
    rows = [(key, layer_name(names, key)) + results[key] for key in sorted(keys)]

    with open(args.tsv, "w") as out:
        out.write("layer\tname\txor_area_um2\tlabel_differences\tx1_um\ty1_um\tx2_um\ty2_um\tmethod\n")
        for key, name, area, labels, box, method in rows:
            corners = [um(value, dbu) for value in box] if box else [""] * 4
            out.write("\t".join([f"{key[0]}/{key[1]}", name, f"{area:.6f}", str(labels)] + corners + [method]) + "\n")

    # RESULT
    changed_rows = [row for row in rows if row[4]]
    print("changed layers: " + (" ".join(row[1] for row in changed_rows) or "none"))
    for key, name, area, labels, box, method in changed_rows:
        x1, y1, x2, y2 = (um(value, dbu) for value in box)
        print(f"  {name}: XOR {area:.4f} um2, {labels} label differences, in ({x1}, {y1}) - ({x2}, {y2}) um")
    print(f"compared {len(rows)} layers in {time.time() - started:.1f} s, wrote {args.tsv}")
    if args.expect is None:
        return 0

    found = {row[0] for row in changed_rows}
    misses = [f"FAIL {layer_name(names, key)} changed but is not expected to" for key in sorted(found - expected)]
    misses += [f"FAIL {layer_name(names, key)} is expected to change but did not" for key in sorted(expected - found)]
    for line in misses:
        print(line)
    if misses:
        return 1
    print("PASS exactly the expected layers changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
