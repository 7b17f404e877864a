import argparse
import os
import re
import sys

import odb

# Spare names: spare_KIND_SIDECLUSTER_N, and spare_tielo_SIDECLUSTER and spare_tiehi_SIDECLUSTER for the
# ties of a cluster.
SPARE_NAME = re.compile(r"^spare_([a-z][a-z0-9]*)_([we])(\d+)(?:_(\d+))?$")
SCAN_PINS = {"D", "SI", "SE", "CLK", "QN"}
PASS_CELL = re.compile(r"^(BUF|INV|HB\d)")  # cells that a scan chain may pass through
PLACED = {"PLACED", "FIRM", "LOCKED", "FIXED", "COVER"}

failures = []


def report(ok, item, text):
    if not ok:
        print(f"FAIL {item}: {text}")
        failures.append(item)


def um(value):
    return value / dbu


def drive_family(master):
    # The master's name up to its drive strength, so that a resized register still counts.
    return re.sub(r"x\d+(p\d+)?f?_.*$", "", master)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst().getName()
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    return None


def loads(net, driver_iterm):
    found = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()
             if iterm.isInputSignal() and iterm != driver_iterm]
    found += [bterm.getName() for bterm in net.getBTerms()]
    return found


def chain_only(net, depth=0):
    """Whether a register's output reaches only scan inputs, scan outputs and cells that pass the chain."""
    stray = []
    for bterm in net.getBTerms():
        if not bterm.getName().startswith("scan_out["):
            stray.append(bterm.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        master = inst.getMaster()
        if master.isBlock() and pin.startswith("scan_in["):
            continue
        if master.findMTerm("SI") is not None and pin == "SI":
            continue
        if depth < 8 and PASS_CELL.match(master.getName()):
            outputs = [out.getNet() for out in inst.getITerms() if out.isOutputSignal() and out.getNet()]
            for out in outputs:
                stray += chain_only(out, depth + 1)
            if outputs:
                continue
        stray.append(f"{inst.getName()}/{pin}")
    return stray


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--cells", required=True, help="the level's spare setting: kind:master:count words")
parser.add_argument("--tsv", help="spare list to write")
parser.add_argument("--taken", default="", help="spares that a metal-only change has taken, comma-separated")
args = parser.parse_args()

# EXPECTED SPARES
# Counts go round the clusters in the order w0 e0 w1 e1 and so on, as the spares are made.
kinds = {}
for word in args.cells.split():
    found = re.fullmatch(r"([a-z][a-z0-9]*):([^:]+):(\d+)(?::[a-z_]+)?", word)
    if not found:
        raise SystemExit(f"spare list: '{word}' is not kind:master:count or kind:master:count:port")
    kinds[found.group(1)] = (found.group(2), int(found.group(3)))
if not kinds:
    raise SystemExit("spare list: no spare cells are set for this level")
if "tielo" not in kinds or kinds["tielo"][1] < 2 or kinds["tielo"][1] % 2:
    raise SystemExit("spare list: the setting needs an even number of tielo cells, one a cluster")
clusters = kinds["tielo"][1]
cluster_order = [f"{side}{number}" for number in range(clusters // 2) for side in "we"]
expected = {}
for kind, (master, count) in kinds.items():
    numbers = {}
    for index in range(count):
        cluster = cluster_order[index % clusters]
        if kind in ("tielo", "tiehi"):
            expected[f"spare_{kind}_{cluster}"] = (kind, master, cluster)
        else:
            expected[f"spare_{kind}_{cluster}_{numbers.get(cluster, 0)}"] = (kind, master, cluster)
            numbers[cluster] = numbers.get(cluster, 0) + 1
taken_spares = {name for name in args.taken.split(",") if name}
for name in sorted(taken_spares - set(expected)):
    report(False, f"taken/{name}", "is no spare gate of the setting")

# DESIGN
for path in args.lef + [args.def_file]:
    if not os.path.isfile(path):
        raise SystemExit(f"spare list: cannot read {path}")
db = odb.dbDatabase.create()
for path in args.lef:
    odb.read_lef(db, path)
chip = odb.read_def(db.getTech(), args.def_file)
if chip is None:
    raise SystemExit(f"spare list: {args.def_file} did not load")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()
rows = list(block.getRows())
if not rows:
    raise SystemExit(f"spare list: {args.def_file} has no rows")
split_x = (min(row.getBBox().xMin() for row in rows) + max(row.getBBox().xMax() for row in rows)) / 2
spares = {inst.getName(): inst for inst in block.getInsts() if inst.getName().startswith("spare_")}

# PRESENCE
for name in sorted(set(expected) - set(spares)):
    report(False, f"present/{name}", f"{expected[name][1]} is missing")
for name in sorted(set(spares) - set(expected)):
    report(False, f"expected/{name}", f"{spares[name].getMaster().getName()} is no spare of the setting")

# SPARES
# Gates and ties keep their master, registers their kind of scan flop. Every input is on the cluster's
# tie net, no gate output is loaded, and a register's output feeds the scan chain alone.
lines = []
for name in sorted(set(expected) & set(spares)):
    kind, master, cluster = expected[name]
    inst = spares[name]
    actual = inst.getMaster()
    register = actual.findMTerm("SI") is not None
    if register:
        report(drive_family(actual.getName()) == drive_family(master)
               and SCAN_PINS <= {mterm.getName() for mterm in actual.getMTerms()},
               f"master/{name}", f"{actual.getName()}, set as {master}")
    else:
        report(actual.getName() == master, f"master/{name}", f"{actual.getName()}, set as {master}")

    box = inst.getBBox()
    status = inst.getPlacementStatus()
    report(status in PLACED, f"placed/{name}", f"status {status}")
    west = box.xMax() <= split_x
    east = box.xMin() >= split_x
    report(west if cluster[0] == "w" else east, f"side/{name}",
           f"at {um(box.xMin()):.3f} um, {'west' if cluster[0] == 'w' else 'east'} of {um(split_x):.3f} expected")

    tie = block.findInst(f"spare_tielo_{cluster}")
    tie_net = None
    if tie is not None:
        outputs = [iterm for iterm in tie.getITerms() if iterm.isOutputSignal()]
        tie_net = outputs[0].getNet() if outputs else None
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    tied = set()
    if kind == "tielo":
        net = outputs[0].getNet() if outputs else None
        if net is None:
            report(False, f"ties/{name}", "its output is open")
        else:
            tied.add(net.getName())
            stray = []
            for load in loads(net, outputs[0]):
                found = SPARE_NAME.match(load.split("/")[0])
                if not found or found.group(2) + found.group(3) != cluster:
                    stray.append(load)
            report(not stray, f"ties/{name}", f"drives {len(stray)} pins outside its cluster {' '.join(stray[:5])}")
    elif register:
        pins = {iterm.getMTerm().getName(): iterm for iterm in inst.getITerms()}
        data = pins["D"].getNet()
        if data is None:
            report(False, f"tied/{name}/D", "floating")
        else:
            tied.add(data.getName())
            report(tie_net is not None and data.getName() == tie_net.getName(), f"tied/{name}/D",
                   f"on {data.getName()}, driven by {driver(data)}")
        for pin in ("CLK", "SE", "SI"):
            net = pins[pin].getNet()
            report(net is not None and driver(net) is not None, f"{'clocked' if pin == 'CLK' else 'chain'}/{name}/{pin}",
                   "floating" if net is None else f"{net.getName()} has no driver")
        net = pins["QN"].getNet()
        stray = chain_only(net) if net is not None else ["no net"]
        report(not stray, f"chain/{name}/QN", f"loads outside the scan chain {' '.join(stray[:5])}")
    elif name in taken_spares:
        # A taken gate has left its tie net: every input is driven by the logic, and its output is loaded.
        report(kind not in ("tielo", "tiehi"), f"taken/{name}", "a tie cell is not taken")
        for iterm in inputs:
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            report(net is not None and driver(net) is not None and (tie_net is None or net.getName() != tie_net.getName()),
                   f"taken/{name}/{pin}", "floating" if net is None else f"on {net.getName()}, driven by {driver(net)}")
        for iterm in outputs:
            net = iterm.getNet()
            report(net is not None and loads(net, iterm), f"taken/{name}/{iterm.getMTerm().getName()}", "drives nothing")
    else:
        for iterm in inputs:
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if net is None:
                report(False, f"tied/{name}/{pin}", "floating")
                continue
            tied.add(net.getName())
            report(tie_net is not None and net.getName() == tie_net.getName(), f"tied/{name}/{pin}",
                   f"on {net.getName()}, driven by {driver(net)}")
        for iterm in outputs:
            net = iterm.getNet()
            taken = loads(net, iterm) if net is not None else []
            report(not taken, f"unloaded/{name}/{iterm.getMTerm().getName()}", f"drives {' '.join(taken[:5])}")

    lines.append([name, actual.getName(), kind, cluster[0], f"{um(box.xMin()):.3f}", f"{um(box.yMin()):.3f}",
                  inst.getOrient(), status, ",".join(sorted(tied)) or "-", "taken" if name in taken_spares else "spare"])

# LIST
if args.tsv:
    with open(args.tsv, "w") as stream:
        stream.write("instance\tmaster\tkind\tside\tx_um\ty_um\torientation\tstatus\ttie_net\tuse\n")
        for line in lines:
            stream.write("\t".join(line) + "\n")
counts = {}
for name, (kind, master, cluster) in expected.items():
    counts.setdefault(kind, [0, 0])[cluster[0] == "e"] += name in spares
print("spares by kind, west and east: " + ", ".join(f"{kind} {west}+{east}" for kind, (west, east) in counts.items()))
area = sum(um(spares[name].getMaster().getWidth()) * um(spares[name].getMaster().getHeight())
           for name in expected if name in spares)
print(f"spare list {args.def_file}: {len(set(expected) & set(spares))} of {len(expected)} spares, {area:.2f} um2, "
      f"{clusters} clusters, {len(taken_spares)} taken")
print(f"spare list: {'FAIL, ' + str(len(failures)) + ' items' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
