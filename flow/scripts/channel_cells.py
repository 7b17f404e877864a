import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--hold-cells", default=r"^(write_data_)?hold")
parser.add_argument("--mouth", type=float, default=5.0, help="um below and above the SRAM row's bottom edge")
args = parser.parse_args()

db = odb.dbDatabase.create()
for path in args.lef:
    odb.read_lef(db, path)
chip = odb.read_def(db.getTech(), args.def_file)
if chip is None:
    sys.exit(f"channel cells: {args.def_file} did not load")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core = (core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu)

# CHANNELS
# The gaps between SRAMs along the row, and the core's edges beside its first and last SRAM.
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
               key=lambda inst: inst.getBBox().xMin())
if not srams:
    sys.exit("channel cells: no SRAM in the design")
boxes = [(b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu) for b in (s.getBBox() for s in srams)]
row_bottom = min(box[1] for box in boxes)
edges = [core[0]] + [x for box in boxes for x in (box[0], box[2])] + [core[2]]
channels = [(left, right) for left, right in zip(edges[0::2], edges[1::2]) if right - left > 1.0]

# CELLS BY PLACE
hold = re.compile(args.hold_cells)
counts = {index: [0, 0] for index in range(len(channels))}
mouth = [0, 0]
for inst in block.getInsts():
    master = inst.getMaster()
    if (master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER")
            or master.getName().startswith(("TAPCELL", "FILLER"))):
        continue
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    is_hold = bool(hold.search(inst.getName()))
    for index, (left, right) in enumerate(channels):
        if left <= x <= right and y >= row_bottom:
            counts[index][0] += 1
            counts[index][1] += is_hold
        if index == 0 and left <= x <= right and abs(y - row_bottom) <= args.mouth:
            mouth[0] += 1
            mouth[1] += is_hold

print(f"SRAM row bottom {row_bottom:.3f} um, {len(channels)} channels")
print(f"{'channel':>8} {'x from':>9} {'x to':>9} {'cells':>6} {'hold':>6}")
for index, (left, right) in enumerate(channels):
    print(f"{index:>8} {left:9.3f} {right:9.3f} {counts[index][0]:6d} {counts[index][1]:6d}")
print(f"mouth of channel 0, {args.mouth} um around the row's bottom: {mouth[0]} cells, {mouth[1]} hold cells")
