import argparse
import csv
import os
import re
import sys

# Required limits of the specification, in ps, over every flop and every SRAM clock pin of a clock.
INSERTION_LIMIT = 595.0
SKEW_LIMIT = 100.0

# Planned figures at the slow corner, reported beside the measured ones.
PLANNED = {"insertion": 520.0, "skew": 80.0, "partition_pins": 8.0, "top_to_port_registers": 25.0}

SINK_KINDS = ("flop", "port_register", "sram")
HANDOFF_KINDS = ("port_register", "sram")


def fail(message):
    print(f"clock_report: FAIL {message}")
    sys.exit(1)


def spread(values):
    return max(values) - min(values)


def partition_places(def_file):
    """Partition instance name to (x, y) in DEF units, from the top's DEF."""
    with open(def_file) as stream:
        text = stream.read()
    places = {name: (int(x), int(y)) for name, x, y in
              re.findall(r"- (\S+) sgc_partition \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text)}
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not places or not die:
        fail(f"no partitions or no die area in {def_file}")
    return places, (int(die.group(1)) + int(die.group(3))) / 2, (int(die.group(2)) + int(die.group(4))) / 2


def read_arrivals(path):
    """Each sink's insertion is its rising edge's arrival, midway between early and late."""
    if not os.path.isfile(path):
        fail(f"can't read {path}")
    rows = []
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                row["insertion"] = (float(row["early_ps"]) + float(row["late_ps"])) / 2
            except (KeyError, TypeError, ValueError):
                fail(f"unreadable row in {path}: {row}")
            rows.append(row)
    if not rows:
        fail(f"no arrivals in {path}")
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("arrivals", help="clock_arrivals.tsv of the flat timing run at the slow corner")
parser.add_argument("--corner", default="SS", help="the corner of the first arrivals")
parser.add_argument("--also", action="append", default=[], metavar="CORNER=ARRIVALS",
                    help="arrivals of a further corner, in the same form")
parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF, for the partitions' places")
parser.add_argument("--report", required=True)
parser.add_argument("--handoff", required=True, help="insertion at every partition port register and SRAM clock pin")
args = parser.parse_args()

if not os.path.isfile(args.def_file):
    fail(f"can't read {args.def_file}")
corners = {args.corner: read_arrivals(args.arrivals)}
for item in args.also:
    corner, _, path = item.partition("=")
    if not corner or not path or corner in corners:
        fail(f"--also takes CORNER=ARRIVALS once a corner, not {item}")
    corners[corner] = read_arrivals(path)

places, middle_x, middle_y = partition_places(args.def_file)
copies = sorted(places)
groups = {
    "near": [copy for copy in copies if places[copy][1] < middle_y],
    "far": [copy for copy in copies if places[copy][1] >= middle_y],
    "left": [copy for copy in copies if places[copy][0] < middle_x],
    "right": [copy for copy in copies if places[copy][0] >= middle_x],
}

lines = []
failures = []


def figure(rows, label, clock, copies_in=None, kinds=SINK_KINDS):
    values = [row["insertion"] for row in rows if row["clock"] == clock and row["kind"] in kinds
              and (copies_in is None or row["copy"] in copies_in)]
    if not values:
        fail(f"no sinks of {clock} in {label}")
    insertion, skew = max(values), spread(values)
    lines.append(f"{clock:8s} {label:32s} {len(values):6d} sinks  insertion {insertion:6.1f} ps  "
                 f"skew {skew:6.1f} ps  earliest {min(values):6.1f} ps")
    return insertion, skew


for corner, rows in corners.items():
    first = corner == args.corner
    lines.append(f"CORNER {corner}")
    for copy in copies:
        if not any(row["copy"] == copy for row in rows):
            fail(f"no sinks of {copy} at {corner}")

    # WHOLE DESIGN
    # The required limits hold for each clock over all its sinks, at every corner reported.
    for clock in sorted({row["clock"] for row in rows}):
        insertion, skew = figure(rows, "all", clock)
        if insertion > INSERTION_LIMIT:
            failures.append(f"{clock} insertion {insertion:.1f} ps over {INSERTION_LIMIT:.0f} ps at {corner}")
        if skew > SKEW_LIMIT:
            failures.append(f"{clock} skew {skew:.1f} ps over {SKEW_LIMIT:.0f} ps at {corner}")
        if clock == "clk" and first:
            lines.append(f"{'':8s} {'planned':32s} {'':12s} insertion {PLANNED['insertion']:6.1f} ps  "
                         f"skew {PLANNED['skew']:6.1f} ps")

    # BY PLACE
    figure(rows, "top", "clk", ["top"])
    for copy in copies:
        figure(rows, copy, "clk", [copy])
    for name, members in groups.items():
        figure(rows, f"{name} ({' '.join(members)})", "clk", members)

    # HAND-OFF GROUPS
    # Port registers and SRAM clock pins of each placed copy, and of all four together.
    for kind in HANDOFF_KINDS:
        for copy in copies:
            figure(rows, f"{copy} {kind}", "clk", [copy], (kind,))
        figure(rows, f"all copies {kind}", "clk", copies, (kind,))

    # BALANCE
    # Partition clock pins against each other, and the top's flops against the partition port registers.
    pins = [row["insertion"] for row in rows if row["kind"] == "clock_pin"]
    if len(pins) != len(copies):
        fail(f"{len(pins)} partition clock pins at {corner}, not {len(copies)}")
    planned = f" (planned at most {PLANNED['partition_pins']:.0f})" if first else ""
    lines.append(f"partition clock pins {' '.join(f'{value:.1f}' for value in pins)} ps, "
                 f"spread {spread(pins):.1f} ps{planned}")
    ports = [row["insertion"] for row in rows if row["clock"] == "clk" and row["kind"] == "port_register"]
    top = [row["insertion"] for row in rows if row["clock"] == "clk" and row["copy"] == "top" and row["kind"] == "flop"]
    if not ports or not top:
        fail(f"no port registers or no top flops on clk at {corner}")
    mean_ports = sum(ports) / len(ports)
    planned = f" (planned within {PLANNED['top_to_port_registers']:.0f})" if first else ""
    lines.append(f"port registers mean {mean_ports:.1f} ps; top flops mean {sum(top) / len(top):.1f} ps, "
                 f"from {min(top) - mean_ports:+.1f} to {max(top) - mean_ports:+.1f} ps of it{planned}")

# HAND-OFF
# Insertion at every partition port register and SRAM clock pin, in each placed copy and at each corner.
# Every corner must hold the same sinks.
sinks = {}
for corner, rows in corners.items():
    for row in rows:
        if row["copy"] != "top" and row["kind"] in HANDOFF_KINDS:
            sinks.setdefault((row["copy"], row["kind"], row["pin"]), {})[corner] = row["insertion"]
for key, values in sinks.items():
    if len(values) != len(corners):
        fail(f"{key[2]} has arrivals at {' '.join(values)} only")
with open(args.handoff, "w") as stream:
    stream.write("\t".join(["copy", "pin", "kind"] + [f"insertion_{corner}_ps" for corner in corners]) + "\n")
    for (copy, kind, pin), values in sorted(sinks.items()):
        stream.write("\t".join([copy, pin, kind] + [f"{values[corner]:.1f}" for corner in corners]) + "\n")

lines += [f"FAIL {failure}" for failure in failures]
with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failures:
    fail("; ".join(failures))
print("clock_report: PASS")
