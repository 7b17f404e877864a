import argparse
import json
import math
import os
import re
import sys


def setting(name):
    if name not in os.environ:
        sys.exit(f"floorplan: setting {name} is missing")
    return os.environ[name]


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def snap_nearest(value, step):
    return round(round(value / step) * step, 4)


def read_input(path):
    design = {"macros": []}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if fields[0] == "macro":
                name, master, width, height = fields[1:]
                design["macros"].append({"name": name, "master": master, "width": float(width), "height": float(height)})
            else:
                design[fields[0]] = [float(value) for value in fields[1:]]
    return design


def sram_roles(macros, patterns):
    roles = {}
    for macro in macros:
        found = []
        for kind, pattern in patterns.items():
            match = re.search(pattern, macro["name"])
            if match:
                found.append(kind + match.group(1))
        if len(found) != 1:
            sys.exit(f"floorplan: SRAM {macro['name']} matches {len(found)} roles")
        if found[0] in roles:
            sys.exit(f"floorplan: SRAMs {roles[found[0]]['name']} and {macro['name']} both take the role {found[0]}")
        roles[found[0]] = macro
    return roles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("--outline", required=True)
    parser.add_argument("--macros", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    design = read_input(args.input)
    site_width, row_height = design["site"]
    tap_width, tap_height = design["tap"]
    cell_area = design["cell_area"][0]
    scan_growth = design["scan_growth"][0]

    # SRAM ROW
    patterns = dict(item.split("=", 1) for item in setting("SRAM_ROLE_NAMES").split())
    roles = sram_roles([m for m in design["macros"] if m["master"] == setting("SRAM_MASTER")], patterns)
    row = setting("SRAM_ROW").split()
    channel = float(setting("SRAM_CHANNEL"))
    planned = [item.split(":")[0] for item in row if item != "channel"]
    if sorted(planned) != sorted(roles):
        sys.exit(f"floorplan: the SRAM row plans {sorted(planned)}, the netlist has {sorted(roles)}")
    sram_height = max(macro["height"] for macro in roles.values())
    row_width = sum(channel if item == "channel" else roles[item.split(":")[0]]["width"] for item in row)

    # OUTLINE
    # The width follows the SRAM row and the height gives the target utilization at placement. Taps are
    # counted as their measured share of the core area, since tapcell leaves many rows without them.
    margin = float(setting("CORE_MARGIN"))
    die_width = snap_up(row_width + 2 * margin, float(setting("DIE_STEP_X")))

    # An outline set wider than the row, to give the die its shape, widens the channels evenly.
    if os.environ.get("FIXED_DIE_WIDTH"):
        fixed_width = float(os.environ["FIXED_DIE_WIDTH"])
        if fixed_width < die_width:
            sys.exit(f"floorplan: the SRAM row needs {die_width} um, wider than the fixed {fixed_width} um")
        channels = row.count("channel")
        channel = math.floor((channel + (fixed_width - 2 * margin - row_width) / channels) * 1000) / 1000
        row_width = sum(channel if item == "channel" else roles[item.split(":")[0]]["width"] for item in row)
        die_width = fixed_width
    core_width = die_width - 2 * margin
    macro_area = sum(macro["width"] * macro["height"] for macro in design["macros"])
    growth = float(setting("PLACEMENT_GROWTH_PCT")) + float(os.environ.get("SPARE_AREA_PCT", "0"))
    placed_cells = (cell_area + scan_growth) * (1 + growth / 100)
    utilization = float(setting("UTILIZATION_PCT")) / 100
    tap_share = float(setting("TAP_AREA_PCT")) / 100
    core_height = (placed_cells + macro_area) / (utilization - tap_share) / core_width
    die_height = snap_nearest(core_height + 2 * margin, float(setting("DIE_STEP_Y")))

    # A grade built into the outline of an earlier build keeps that height.
    if os.environ.get("FIXED_DIE_HEIGHT"):
        die_height = float(os.environ["FIXED_DIE_HEIGHT"])
    core = [margin, margin, die_width - margin, die_height - margin]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    tap_area = tap_share * core_area

    # PIN BAND
    # The pins run from the band's floor up to a clearance below the SRAM row.
    sram_y = round(core[3] - sram_height - float(setting("SRAM_SNAP")), 4)
    band_bottom = float(setting("PIN_BAND_BOTTOM"))
    band_top = round(min(float(setting("PIN_BAND_TOP_MAX")), sram_y - float(setting("PIN_CLEARANCE"))), 3)
    if band_top <= band_bottom:
        sys.exit(f"floorplan: the SRAM row at {sram_y} um leaves no pin band above {band_bottom} um")

    with open(args.outline, "w") as outline:
        outline.write("# Generated by flow/scripts/partition_floorplan.py\n")
        outline.write(f"initialize_floorplan -die_area {{0 0 {die_width} {die_height}}} "
                      f"-core_area {{{core[0]} {core[1]} {core[2]:.4f} {core[3]:.4f}}} -site {setting('PLACE_SITE')}\n")
        outline.write(f"set pin_band {{{band_bottom} {band_top}}}\n")

    # MACROS AND CHANNELS
    # The macro placer moves each SRAM up by less than SRAM_SNAP to put its pins on tracks.
    # The channel blockages leave out the halos and the end cells of the rows beside the SRAMs.
    density = setting("CHANNEL_DENSITY_PCT")
    inset = float(setting("SRAM_HALO")) + 2 * tap_width
    placements = []
    x = core[0]
    with open(args.macros, "w") as macros:
        macros.write("# Generated by flow/scripts/partition_floorplan.py\n")
        for item in row:
            if item == "channel":
                macros.write(f"create_blockage -region {{{x + inset:.4f} {sram_y} {x + channel - inset:.4f} "
                             f"{core[3]:.4f}}} -max_density {density}\n")
                x += channel
                continue
            role, orientation = item.split(":")
            macro = roles[role]
            macros.write(f"place_macro -macro_name {{{macro['name']}}} -location {{{x:.4f} {sram_y}}} "
                         f"-orientation {orientation}\n")
            placements.append({"role": role, "name": macro["name"], "x": round(x, 4), "y": sram_y,
                               "orientation": orientation})
            x += macro["width"]

    summary = {
        "die": [0, 0, die_width, die_height],
        "core": [round(value, 4) for value in core],
        "height_for_utilization": round(core_height + 2 * margin, 3),
        "pin_band": [band_bottom, band_top],
        "sram_channel": channel,
        "cell_area_um2": round(cell_area, 1),
        "scan_growth_um2": round(scan_growth, 1),
        "placed_cell_estimate_um2": round(placed_cells, 1),
        "tap_estimate_um2": round(tap_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "utilization_estimate_pct": round(100 * (placed_cells + tap_area + macro_area) / core_area, 1),
        "srams": placements,
    }
    with open(args.summary, "w") as stream:
        json.dump(summary, stream, indent=2)
    print(f"outline {die_width} x {die_height} um, utilization at placement {summary['utilization_estimate_pct']}% "
          f"(estimate), pins from {band_bottom} to {band_top} um")


if __name__ == "__main__":
    main()
