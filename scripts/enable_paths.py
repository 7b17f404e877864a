import argparse
import csv
import re
import sys

FIELDS = ["stage", "corner", "check", "gate", "slack_ps", "register", "cells", "clock_ps", "registers_ps"]
STAGES = ("placed", "routed")
CHECKS = ("setup", "hold")
NUMBER = re.compile(r"-?\d+(\.\d+)?$")


def fail(message):
    print(f"enable_paths: FAIL {message}")
    sys.exit(1)


def read_rows(path):
    try:
        stream = open(path)
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")
    with stream:
        lines = stream.read().splitlines()
    if not lines or lines[0].split("\t") != FIELDS:
        fail(f"{path} does not start with the header {' '.join(FIELDS)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        values = line.split("\t")
        if len(values) != len(FIELDS):
            fail(f"{path} line {number}: {len(values)} fields, not {len(FIELDS)}: {line}")
        row = dict(zip(FIELDS, values))
        if row["stage"] not in STAGES or row["check"] not in CHECKS or not row["gate"]:
            fail(f"{path} line {number}: unreadable row: {line}")
        for name in ("slack_ps", "register", "cells", "clock_ps", "registers_ps"):
            if row[name] == "-":
                row[name] = None
            elif name != "register" and not NUMBER.match(row[name]):
                fail(f"{path} line {number}: {name} is {row[name]}: {line}")
        rows.append(row)
    if not rows:
        fail(f"no rows in {path}")
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("tables", nargs="+", help="rows of the enable path sessions")
parser.add_argument("--gates", nargs="+", required=True, help="every SRAM clock gate that must be timed")
parser.add_argument("--table", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

# One row for each stage, check and gate, and nothing else.
found = {}
for path in args.tables:
    for row in read_rows(path):
        gate = row["gate"].replace("\\", "")
        if gate not in args.gates:
            fail(f"{path}: {gate} is no SRAM clock gate of the list")
        key = (row["stage"], row["check"], gate)
        if key in found:
            fail(f"{path}: {row['check']} of {gate} {row['stage']} a second time")
        found[key] = row

failures = []
for stage in STAGES:
    for gate in args.gates:
        for check in CHECKS:
            row = found.get((stage, check, gate))
            if row is None:
                failures.append(f"{gate}: no {check} row {stage}")
            elif row["slack_ps"] is None:
                failures.append(f"{gate}: no timed {check} path to its enable {stage} at {row['corner']}")
            elif float(row["slack_ps"]) < 0:
                failures.append(f"{gate}: {check} slack {row['slack_ps']} ps {stage} at {row['corner']}")
            elif row["clock_ps"] is None or row["registers_ps"] is None:
                failures.append(f"{gate}: no clock arrival at its clock pin or its registers {stage} at {row['corner']}")
if failures:
    fail("; ".join(failures))


# TABLE
# The gate's clock against the mean of the registers that launch its enable, at each check's corner.
def lead(row):
    return float(row["registers_ps"]) - float(row["clock_ps"])


columns = ["gate", "stage"]
for check in CHECKS:
    columns += [f"{check}_corner", f"{check}_slack_ps", f"{check}_register", f"{check}_cells",
                f"{check}_clock_ps", f"{check}_registers_ps", f"{check}_clock_lead_ps"]
with open(args.table, "w", newline="") as stream:
    writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
    writer.writerow(columns)
    for gate in args.gates:
        for stage in STAGES:
            values = [gate, stage]
            for check in CHECKS:
                row = found[(stage, check, gate)]
                values += [row["corner"], row["slack_ps"], row["register"], row["cells"], row["clock_ps"],
                           row["registers_ps"], f"{lead(row):.1f}"]
            writer.writerow(values)

# REPORT
width = max(len(gate) for gate in args.gates)
lines = []
for stage in STAGES:
    setup_corner = found[(stage, "setup", args.gates[0])]["corner"]
    hold_corner = found[(stage, "hold", args.gates[0])]["corner"]
    lines.append(f"{stage.upper()}: setup at {setup_corner}, hold at {hold_corner}; clock lead is the mean "
                 f"arrival at the registers that launch the enable less the gate's clock arrival")
    lines.append(f"{'gate':{width}s}  {'setup':>6s} {'cells':>5s}  {'hold':>6s} {'cells':>5s}  "
                 f"{'clock':>6s} {'regs':>6s} {'lead':>5s} {'lead':>5s}  launching register (setup; hold)")
    lines.append(f"{'':{width}s}  {'ps':>6s} {'':5s}  {'ps':>6s} {'':5s}  "
                 f"{'ps':>6s} {'ps':>6s} {setup_corner:>5s} {hold_corner:>5s}")
    for gate in args.gates:
        setup = found[(stage, "setup", gate)]
        hold = found[(stage, "hold", gate)]
        lines.append(f"{gate:{width}s}  {float(setup['slack_ps']):6.1f} {setup['cells']:>5s}  "
                     f"{float(hold['slack_ps']):6.1f} {hold['cells']:>5s}  {float(setup['clock_ps']):6.1f} "
                     f"{float(setup['registers_ps']):6.1f} {lead(setup):5.1f} {lead(hold):5.1f}  "
                     f"{setup['register']}; {hold['register']}")
    worst_setup = min(args.gates, key=lambda gate: float(found[(stage, "setup", gate)]["slack_ps"]))
    worst_hold = min(args.gates, key=lambda gate: float(found[(stage, "hold", gate)]["slack_ps"]))
    lines.append(f"worst {stage}: setup {found[(stage, 'setup', worst_setup)]['slack_ps']} ps ({worst_setup}), "
                 f"hold {found[(stage, 'hold', worst_hold)]['slack_ps']} ps ({worst_hold})")
    lines.append("")
with open(args.report, "w") as stream:
    stream.write("\n".join(lines))
print("\n".join(lines), end="")
print(f"enable_paths: PASS, {len(args.gates)} gates {' and '.join(STAGES)}, no negative slack")
