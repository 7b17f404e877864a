import argparse
import os
import re
import sys

import odb

# TARGETS
TARGETS = {
    "partition": {"top_layer": "M6", "chains": 8, "utilization": 0.53},
    "top": {"top_layer": "M7", "chains": 9, "keepout": 30.0, "channel": 12.0, "die": (445.616, 342.6)},
}
UTILIZATION_TOLERANCE = 0.005  # placed utilization within 52.5% to 53.5%
PIN_BAND = (10.0, 70.0)        # um above the partition's bottom edge
DIE_TOLERANCE = 0.001          # um
EDGE_TOLERANCE = 0.05         # um between a pin and its edge
SRAM = "fakeram_256x128"
SRAM_ORIENTS = {"MX", "R180"}
PARTITION = "sgc_partition"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PASS_CELLS = re.compile(r"(BUF|INV|HB\d)\w*:A$|(DLL|DHL)\w*:D$")  # buffers, inverters, lockup latches

failures = []


def report(ok, item, text):
    print(f"{'PASS' if ok else 'FAIL'} {item}: {text}")
    if not ok:
        failures.append(item)


def um(value):
    return value / dbu


def rect(box):
    return (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner, slack=0.0):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def layer_number(name):
    found = re.fullmatch(r"M(\d+)", name)
    if not found:
        raise SystemExit(f"check_floorplan: {name} is no routing layer")
    return int(found.group(1))


def signal_pins(iterms):
    return [iterm for iterm in iterms if iterm.getSigType() not in ("POWER", "GROUND")]


parser = argparse.ArgumentParser()
parser.add_argument("level", choices=sorted(TARGETS))
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--min-layer", required=True, help="the flow's lowest signal routing layer")
parser.add_argument("--max-layer", required=True, help="the flow's highest signal routing layer")
parser.add_argument("--chains-not-stitched", action="store_true",
                    help="the design is placed before scan stitching, so chains are not expected yet")
parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                    help="the frozen die of a top other than 1.0's, in um")
parser.add_argument("--ratio", type=float, help="the recorded width-to-height ratio of that die")
parser.add_argument("--pin-band", type=float, nargs=2, metavar=("BOTTOM", "TOP"),
                    help="the partition's pin band above its bottom edge, where it differs from 1.0's, in um")
args = parser.parse_args()
target = dict(TARGETS[args.level])
if args.die:
    target["die"] = tuple(args.die)
if args.ratio:
    target["ratio"] = args.ratio
if args.pin_band:
    PIN_BAND = tuple(args.pin_band)

for path in args.lef + [args.def_file]:
    if not os.path.isfile(path):
        raise SystemExit(f"check_floorplan: cannot read {path}")

# DESIGN
db = odb.dbDatabase.create()
for path in args.lef:
    odb.read_lef(db, path)
chip = odb.read_def(db.getTech(), args.def_file)
if chip is None:
    raise SystemExit(f"check_floorplan: {args.def_file} did not load")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
die = rect(block.getDieArea())
core = rect(block.getCoreArea())
insts = list(block.getInsts())
if not insts:
    raise SystemExit(f"check_floorplan: {args.def_file} holds no instances")
unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
report(not unplaced, "placed", f"{len(insts)} instances, {len(unplaced)} unplaced {' '.join(unplaced[:5])}")
print(f"INFO die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, core {core}")

# ROUTING LAYERS
# The flow's settings must use the level's layers, and nothing in the placed design may lie above them.
top_layer = layer_number(target["top_layer"])
report(layer_number(args.min_layer) >= 1 and layer_number(args.max_layer) == top_layer,
       "routing_layers", f"flow routes signals on {args.min_layer}-{args.max_layer}, target M1-{target['top_layer']}")
high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
             for pin in bterm.getBPins() for box in pin.getBoxes()
             if layer_number(box.getTechLayer().getName()) > top_layer]
report(not high_pins, "pin_layers", f"{len(high_pins)} signal pins above {target['top_layer']} {' '.join(high_pins[:5])}")
def_text = open(args.def_file).read()
nets_section = re.search(r"^NETS\b.*?^END NETS", def_text, re.S | re.M)
wire_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", nets_section.group(0))) if nets_section else set()
high_wires = sorted(layer for layer in wire_layers if layer_number(layer) > top_layer)
report(not high_wires, "wire_layers", f"signal wires on {' '.join(sorted(wire_layers)) or 'no layer yet'}")

# MACROS
# The partition's SRAMs lie inside its core. The top has rows in its spine alone, so there the partitions
# need only lie inside the die.
macros = [inst for inst in insts if inst.getMaster().isBlock()]
area, area_name = (core, "core") if args.level == "partition" else (die, "die")
outside = [inst.getName() for inst in macros if not contains(area, rect(inst.getBBox()))]
report(not outside, f"macros_in_{area_name}",
       f"{len(macros)} macros, {len(outside)} outside the {area_name} {' '.join(outside[:5])}")

if args.level == "partition":
    srams = [inst for inst in macros if inst.getMaster().getName() == SRAM]
    wrong = [f"{inst.getName()}={inst.getOrient()}" for inst in srams if inst.getOrient() not in SRAM_ORIENTS]
    report(srams and not wrong, "sram_orientation",
           f"{len(srams)} SRAMs, {len(wrong)} not MX or R180 {' '.join(wrong[:5])}")

    # utilization: cells, taps and macros over the core area
    used = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in insts)
    utilization = used / ((core[2] - core[0]) * (core[3] - core[1]))
    report(abs(utilization - target["utilization"]) <= UTILIZATION_TOLERANCE, "utilization",
           f"{utilization:.1%} placed, target {target['utilization']:.0%} within {UTILIZATION_TOLERANCE:.1%}")

    # pins on the west edge, which faces the spine where the partition is placed R0
    pins = [(bterm.getName(), rect(bterm.getBBox())) for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND")]
    wrong = [name for name, box in pins if box[0] - die[0] > EDGE_TOLERANCE
             or not (PIN_BAND[0] <= box[1] - die[1] and box[3] - die[1] <= PIN_BAND[1])]
    report(pins and not wrong, "pin_side",
           f"{len(pins)} pins, {len(wrong)} off the west edge band {PIN_BAND[0]:g}-{PIN_BAND[1]:g} um {' '.join(wrong[:5])}")

    # pins below the SRAM row
    sram_bottom = min((rect(inst.getBBox())[1] for inst in srams), default=die[1])
    high = [name for name, box in pins if box[3] > sram_bottom]
    report(pins and not high, "pins_below_srams",
           f"{len(high)} pins above the SRAM row's bottom at {sram_bottom - die[1]:.3f} um {' '.join(high[:5])}")

if args.level == "top":
    partitions = sorted((inst for inst in macros if inst.getMaster().getName() == PARTITION), key=lambda i: i.getName())
    report(len(partitions) == 4, "partitions", f"{len(partitions)} instances of {PARTITION}")
    middle = (die[0] + die[2]) / 2
    size = (die[2] - die[0], die[3] - die[1])
    report(all(abs(a - b) <= DIE_TOLERANCE for a, b in zip(size, target["die"])), "die",
           f"{size[0]:.3f} x {size[1]:.3f} um, frozen at {target['die'][0]} x {target['die'][1]}")
    if "ratio" in target:
        ratio = size[0] / size[1]
        report(round(ratio, 2) == target["ratio"], "die_ratio", f"{ratio:.3f}, recorded {target['ratio']:.2f}")

    # orientation and pins facing the spine
    for inst in partitions:
        box = rect(inst.getBBox())
        left = (box[0] + box[2]) / 2 < middle
        planned = "MY" if left else "R0"
        report(inst.getOrient() == planned, f"orientation/{inst.getName()}",
               f"{inst.getOrient()} on the {'left' if left else 'right'}, planned {planned}")
        wrong = []
        pins = signal_pins(inst.getITerms())
        for iterm in pins:
            pin = rect(iterm.getBBox())
            facing = box[2] - pin[2] if left else pin[0] - box[0]
            if facing > EDGE_TOLERANCE or not (PIN_BAND[0] <= pin[1] - box[1] and pin[3] - box[1] <= PIN_BAND[1]):
                wrong.append(iterm.getMTerm().getName())
        report(pins and not wrong, f"pin_side/{inst.getName()}",
               f"{len(pins)} pins, {len(wrong)} off the spine-facing band {' '.join(wrong[:5])}")

    # plain channels between upper and lower partitions
    for a in partitions:
        for b in partitions:
            lower, upper = rect(a.getBBox()), rect(b.getBBox())
            if a is b or lower[3] > upper[1] or lower[0] >= upper[2] or upper[0] >= lower[2]:
                continue
            gap = upper[1] - lower[3]
            report(gap <= target["channel"], f"channel/{a.getName()}-{b.getName()}",
                   f"{gap:.3f} um, at most {target['channel']:.0f}")

    # monitor keep-out, centred on the spine at a third of the die height
    half = target["keepout"] / 2
    centre_y = die[1] + (die[3] - die[1]) / 3
    keepout = (middle - half, centre_y - half, middle + half, centre_y + half)
    hard = [rect(b.getBBox()) for b in block.getBlockages() if not b.isSoft() and b.getMaxDensity() == 0]
    report(any(contains(box, keepout, EDGE_TOLERANCE) for box in hard), "keepout_blockage",
           f"hard placement blockage over {tuple(round(v, 3) for v in keepout)}")
    for layer in SIGNAL_LAYERS:
        covered = any(obstruction.getBBox().getTechLayer().getName() == layer
                      and contains(rect(obstruction.getBBox()), keepout, EDGE_TOLERANCE)
                      for obstruction in block.getObstructions())
        report(covered, f"keepout_routing/{layer}", "routing blockage over the keep-out")
    # lower pair's pins below the keep-out, upper pair's above it
    for inst in partitions:
        box = rect(inst.getBBox())
        lower = (box[1] + box[3]) / 2 < centre_y
        pins = [rect(iterm.getBBox()) for iterm in signal_pins(inst.getITerms())]
        wrong = [pin for pin in pins if (pin[3] > keepout[1] if lower else pin[1] < keepout[3])]
        report(pins and not wrong, f"pins_keepout/{inst.getName()}",
               f"{len(pins)} pins, {len(wrong)} not {'below' if lower else 'above'} the keep-out")
    inside = [inst.getName() for inst in insts if overlaps(rect(inst.getBBox()), keepout)]
    report(not inside, "keepout_cells", f"{len(inside)} cells in the keep-out {' '.join(inside[:5])}")
    crossing = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        paths, path, piece = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if overlaps((um(shape.xMin()), um(shape.yMin()), um(shape.xMax()), um(shape.yMax())), keepout):
                    crossing.add(net.getName())
    report(not crossing, "keepout_wires", f"{len(crossing)} signal nets routed over the keep-out "
           f"{' '.join(sorted(crossing)[:5])}")

# SCAN CHAINS
# A chain runs from scan_in[k] to scan_out[k] through scan flops (SI to their output), buffers, inverters,
# lockup latches and, at the top, partitions from scan_in[k] to scan_out[k].


def onward(net, seen, depth=0):
    """Next chain elements reachable from a net, as (kind, object)."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
            found.append(("out", bterm))
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or iterm.getInst().getId() in seen:
            continue
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        master = inst.getMaster()
        if master.getName() == PARTITION and pin.startswith("scan_in["):
            found.append(("partition", iterm))
        elif master.getName().startswith("SDF") and pin == "SI":
            found.append(("flop", inst))
        elif depth < 8 and PASS_CELLS.match(f"{master.getName()}:{pin}"):
            outputs = [out for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
            for out in outputs:
                found += onward(out.getNet(), seen, depth + 1)
    return found


def trace(bterm):
    seen, length, passes = set(), 0, []
    net = bterm.getNet()
    while net is not None:
        steps = onward(net, seen)
        if len(steps) != 1:
            return None, f"{len(steps)} ways on from net {net.getName()} after {length} flops", passes
        kind, thing = steps[0]
        if kind == "out":
            return thing.getName(), f"{length} flops", passes
        if kind == "partition":
            inst = thing.getInst()
            seen.add(inst.getId())
            passes.append(f"{inst.getName()}/{thing.getMTerm().getName()}")
            out = inst.findITerm(thing.getMTerm().getName().replace("scan_in", "scan_out"))
            net = out.getNet() if out else None
            continue
        seen.add(thing.getId())
        length += 1
        outputs = [out for out in thing.getITerms() if out.isOutputSignal() and out.getNet()]
        net = outputs[0].getNet() if len(outputs) == 1 else None
    return None, f"ends unconnected after {length} flops", passes


scan_inputs = sorted((b for b in block.getBTerms() if b.getName().startswith("scan_in[")), key=lambda b: b.getName())
stitched = [bterm for bterm in scan_inputs if bterm.getNet() and onward(bterm.getNet(), set())]
if not stitched and args.chains_not_stitched:
    print(f"NOT CHECKED scan_chains: not stitched yet, as --chains-not-stitched states; {target['chains']} expected later")
elif not stitched:
    report(False, "scan_chains", f"not stitched yet ({len(scan_inputs)} scan inputs drive no chain); "
                                 f"give --chains-not-stitched for a design placed before stitching")
else:
    report(len(scan_inputs) == target["chains"], "scan_chains",
           f"{len(scan_inputs)} scan inputs, target {target['chains']}")
    for bterm in scan_inputs:
        end, text, passes = trace(bterm)
        expected = bterm.getName().replace("scan_in", "scan_out")
        index = bterm.getName()[len("scan_in"):]
        order = [f"u_part{number}/scan_in{index}" for number in range(4)] if args.level == "top" and index != "[8]" else []
        report(end == expected and passes == order, f"chain/{bterm.getName()}",
               f"to {end or 'nowhere'}, {text}, through {' '.join(passes) or 'no partition'}")

print(f"check_floorplan {args.level}: {'FAIL, ' + str(len(failures)) + ' items' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
