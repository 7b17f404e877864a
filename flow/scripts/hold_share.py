import argparse
import json
import re
import sys


def read_cells(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "master", "kind", "area_um2"]:
        sys.exit(f"hold_share: {path} is not a cell table")
    cells = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"hold_share: {path} line {number} has {len(fields)} fields")
        instance, master, kind, area = fields
        try:
            cells.append((instance, master, kind, float(area)))
        except ValueError:
            sys.exit(f"hold_share: {path} line {number} has no area")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="cell table of a stage: instance, master, kind and area")
    parser.add_argument("--hold-cells", required=True, help="regular expression for the names of hold cells")
    parser.add_argument("--delay-masters", help="regular expression for delay cell masters, which count as hold "
                        "cells whatever their names, since repair can turn any buffer into one")
    parser.add_argument("--not-hold", help="regular expression for the names of cells that never count, the spares")
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--json")
    args = parser.parse_args()

    # Share of the standard cells' area, taps, fill and macros aside.
    names = re.compile(args.hold_cells)
    cells = [cell for cell in read_cells(args.cells) if cell[2] == "cells"]
    cell_area = sum(area for _, _, _, area in cells)
    if cell_area <= 0:
        sys.exit(f"hold_share: {args.cells} holds no standard cells")
    delays = re.compile(args.delay_masters) if args.delay_masters else None
    exempt = re.compile(args.not_hold) if args.not_hold else None
    hold = [cell for cell in cells if (names.search(cell[0]) or (delays and delays.search(cell[1])))
            and not (exempt and exempt.search(cell[0]))]
    if not hold:
        sys.exit(f"hold_share: no cell in {args.cells} is named as a hold cell ({args.hold_cells})")
    hold_area = sum(area for _, _, _, area in hold)
    masters = {}
    for _, master, _, _ in hold:
        masters[master] = masters.get(master, 0) + 1
    share = 100 * hold_area / cell_area

    result = {
        "hold_cells": len(hold),
        "hold_area_um2": round(hold_area, 3),
        "cell_area_um2": round(cell_area, 3),
        "hold_share_pct": round(share, 2),
        "max_pct": args.max_pct,
        "masters": dict(sorted(masters.items())),
    }
    if args.json:
        with open(args.json, "w") as stream:
            json.dump(result, stream, indent=2)
            stream.write("\n")
    print(f"hold cells: {len(hold)}, {hold_area:.1f} of {cell_area:.1f} um2, {share:.2f}% (limit {args.max_pct:g}%)")
    if share > args.max_pct:
        sys.exit(f"hold_share: hold cells take {share:.2f}% of the cell area, over {args.max_pct:g}%")


if __name__ == "__main__":
    main()
