import argparse
import os

import klayout.db as db

TOP = "feltre_sgc"
DBU = 0.00025
LAYERS = {"M1": (19, 0), "M1.PIN": (19, 251), "V1": (21, 0), "M2": (20, 0), "V2": (25, 0), "M3": (30, 0),
          "V3": (35, 0), "M4": (40, 0), "M4.LABEL": (40, 2), "V4": (45, 0), "M5": (50, 0), "BOUNDARY": (100, 0),
          "KEEPOUT": (31, 0)}
VERTICAL = {"M1", "M3", "M5"}
VIAS = {"VIA12": ("M1", "V1", "M2"), "VIA23": ("M2", "V2", "M3"), "VIA34": ("M3", "V3", "M4"),
        "VIA45": ("M4", "V4", "M5")}


def box(x1, y1, x2, y2):
    return db.Box(round(x1 / DBU), round(y1 / DBU), round(x2 / DBU), round(y2 / DBU))


def place(top, cell, x, y):
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(round(x / DBU), round(y / DBU))))


# BASE LAYOUT
# One gate cell placed three times, a via cell for each cut layer, a routed net on M2 to M4, a wire on M5,
# a keep-out box on a layer that the kit does not name and a label on M4.
def base_layout(gate_m1_shift=0.0):
    layout = db.Layout()
    layout.dbu = DBU
    index = {name: layout.layer(*key) for name, key in LAYERS.items()}
    gate = layout.create_cell("AO22x1_ASAP7_75t_R")
    gate.shapes(index["BOUNDARY"]).insert(box(0, 0, 0.432, 0.270))
    gate.shapes(index["M1"]).insert(box(0.081 + gate_m1_shift, 0.045, 0.099 + gate_m1_shift, 0.225))
    gate.shapes(index["M1.PIN"]).insert(db.Text("A", db.Trans(round(0.090 / DBU), round(0.135 / DBU))))
    vias = {}
    for name, (bottom, cut, upper) in VIAS.items():
        via = layout.create_cell(name)
        for metal in (bottom, upper):
            pad = box(-0.009, -0.018, 0.009, 0.018) if metal in VERTICAL else box(-0.018, -0.009, 0.018, 0.009)
            via.shapes(index[metal]).insert(pad)
        via.shapes(index[cut]).insert(box(-0.009, -0.009, 0.009, 0.009))
        vias[name] = via

    top = layout.create_cell(TOP)
    for column in range(3):
        place(top, gate, 1.0 + column * 0.432, 1.080)
    top.shapes(index["M2"]).insert(box(1.081, 1.170, 2.000, 1.188))
    place(top, vias["VIA12"], 1.090, 1.179)
    place(top, vias["VIA23"], 1.990, 1.179)
    top.shapes(index["M3"]).insert(box(1.981, 1.170, 1.999, 3.000))
    place(top, vias["VIA34"], 1.990, 2.990)
    top.shapes(index["M4"]).insert(box(1.980, 2.981, 3.000, 2.999))
    top.shapes(index["M5"]).insert(box(0.500, 4.000, 4.000, 4.024))
    top.shapes(index["KEEPOUT"]).insert(box(3.0, 0.5, 3.6, 1.1))
    top.shapes(index["M4.LABEL"]).insert(db.Text("ring_in", db.Trans(round(3.0 / DBU), round(2.99 / DBU))))
    return layout, top, index, vias


# METAL-ONLY CHANGE
# A spare gate's input is joined to a new net: M2, M3 and M4 wires and one via of each level. The first
# via lands inside the gate's M1 pin, so M1 changes only where an M1 stub is added as well.
def add_change(layout, top, index, vias, with_m1=True):
    if with_m1:
        top.shapes(index["M1"]).insert(box(1.945, 1.125, 1.963, 1.400))
    place(top, vias["VIA12"], 1.954, 1.287)
    top.shapes(index["M2"]).insert(box(1.945, 1.278, 2.300, 1.296))
    place(top, vias["VIA23"], 2.290, 1.287)
    top.shapes(index["M3"]).insert(box(2.281, 1.278, 2.299, 3.500))
    place(top, vias["VIA34"], 2.290, 3.490)
    top.shapes(index["M4"]).insert(box(2.280, 3.481, 3.200, 3.499))


def write(layout, folder, name):
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    path = os.path.join(folder, name + ".gds")
    layout.write(path, options)
    return path


def write_cases(folder):
    os.makedirs(folder, exist_ok=True)
    layout, top, index, vias = base_layout()
    write(layout, folder, "base")

    layout, top, index, vias = base_layout()
    add_change(layout, top, index, vias)
    write(layout, folder, "eco")
    top.shapes(index["M5"]).insert(box(2.0, 5.0, 2.5, 5.024))
    write(layout, folder, "eco_m5")

    layout, top, index, vias = base_layout()
    add_change(layout, top, index, vias)
    place(top, vias["VIA45"], 3.190, 3.490)
    write(layout, folder, "eco_v4")

    layout, top, index, vias = base_layout()
    add_change(layout, top, index, vias, with_m1=False)
    write(layout, folder, "eco_no_m1")

    layout, top, index, vias = base_layout()
    add_change(layout, top, index, vias)
    top.shapes(index["KEEPOUT"]).insert(box(3.6, 0.5, 3.7, 1.1))
    write(layout, folder, "eco_keepout")

    # Same masks without a hierarchy
    layout, top, index, vias = base_layout()
    layout.flatten(top.cell_index(), -1, True)
    write(layout, folder, "base_flat")

    # Same cell name, other content
    layout, top, index, vias = base_layout(gate_m1_shift=0.054)
    write(layout, folder, "child")

    # One gate moved by one site
    layout, top, index, vias = base_layout()
    gate = next(instance for instance in top.each_inst() if instance.cell.name == "AO22x1_ASAP7_75t_R")
    gate.transform(db.Trans(round(0.054 / DBU), 0))
    write(layout, folder, "placement")

    layout, top, index, vias = base_layout()
    label = next(iter(top.shapes(index["M4.LABEL"]).each()))
    label.transform(db.Trans(0, round(0.072 / DBU)))
    write(layout, folder, "label")

    layout, top, index, vias = base_layout()
    layout.rename_cell(top.cell_index(), "other_top")
    write(layout, folder, "other_top")

    with open(os.path.join(folder, "eco.gds"), "rb") as source:
        whole = source.read()
    with open(os.path.join(folder, "truncated.gds"), "wb") as out:
        out.write(whole[:len(whole) // 2])
    with open(os.path.join(folder, "not_gds.gds"), "w") as out:
        out.write("VERSION 5.8 ;\nDESIGN feltre_sgc ;\nEND DESIGN\n")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    write_cases(parser.parse_args().out)
