import argparse
import csv
import math
import re
import sys

TRANSITIONS = ("rise", "fall")


def fail(message):
    print(f"partition_budgets: FAIL {message}")
    sys.exit(1)


def number(text):
    return float(text) if text not in ("", None) else None


class Session:
    """One run of partition_budgets.tcl: clock, means, the evaluated delays and the times at each point."""

    def __init__(self, path):
        self.path = path
        self.clock = None
        self.means = {}
        self.delays = {}
        self.points = {}
        self.clock_pins = set()
        try:
            with open(path) as stream:
                for row in csv.DictReader(stream, delimiter="\t"):
                    self.add(row)
        except OSError as error:
            fail(f"can't read {path}: {error}")
        except (KeyError, TypeError, ValueError) as error:
            fail(f"unreadable row in {path}: {error}")
        if self.clock is None or not self.means or not self.points:
            fail(f"{path} lacks its clock, its means or its points")

    def add(self, row):
        record = row["record"]
        if record == "clock":
            self.clock = {"period": float(row["rise_min"]), "setup_uncertainty": float(row["rise_max"]),
                          "hold_uncertainty": float(row["fall_min"])}
        elif record == "mean":
            self.means[row["context"]] = float(row["rise_min"])
        elif record == "delay":
            self.delays[row["port"]] = {"reference": row["pin"], "min": number(row["rise_min"]),
                                        "max": number(row["rise_max"])}
        elif record == "point":
            key = (row["context"], row["port"])
            if row["point"] == "clock":
                self.clock_pins.add(row["port"])
                return
            entry = self.points.setdefault(key, {"direction": row["direction"], "port": None, "inner": {}})
            times = {(transition, side): number(row[f"{transition}_{side}"])
                     for transition in TRANSITIONS for side in ("min", "max")}
            if row["point"] == "port":
                entry["port"] = times
            elif row["point"] in ("load", "driver"):
                entry["inner"][row["pin"]] = times
            elif row["point"] != "none":
                raise ValueError(f"point {row['point']}")
        else:
            raise ValueError(f"record {record}")

    def mean(self, context):
        if context not in self.means:
            fail(f"no mean clock arrival of {context} in {self.path}")
        return self.means[context]


def extreme(times, side, pick):
    values = [times[(transition, side)] for transition in TRANSITIONS if times[(transition, side)] is not None]
    return pick(values) if values else None


def inner_slack(part_points, flat_points, part_mean, flat_mean, side, flat_first):
    """The worst of the partition's time less the flat one, or the reverse with flat_first, over the port's
    inner pins and both transitions, each time from its own session's mean clock arrival."""
    slacks = []
    for pin, flat_times in flat_points.items():
        if pin not in part_points:
            fail(f"inner pin {pin} is not in the partition's own session")
        for transition in TRANSITIONS:
            part_time = part_points[pin][(transition, side)]
            flat_time = flat_times[(transition, side)]
            if flat_time is None:
                continue
            if part_time is None:
                fail(f"{pin} has a flat {side} time but none in the partition's own session")
            difference = (part_time - part_mean) - (flat_time - flat_mean)
            slacks.append(-difference if flat_first else difference)
    return min(slacks) if slacks else None


def compare(mode, port, context, sessions):
    """Budget, flat figure and slack of one port in one context, max at the setup corner and min at the
    hold corner, all as delays from the mean clock arrival at the partition's registers."""
    part_setup, part_hold, flat_setup, flat_hold = sessions
    key = ("partition", port)
    own = part_setup.points.get(key)
    own_hold = part_hold.points.get(key)
    if own is None or own_hold is None or own["port"] is None or own_hold["port"] is None:
        fail(f"{mode}: no figures for port {port} in the partition's own sessions")
    direction = own["direction"]
    row = {"mode": mode, "context": context, "port": port, "direction": direction,
           "sdc_max_ps": part_setup.delays[port]["max"], "sdc_min_ps": part_hold.delays[port]["min"]}

    mean_setup = part_setup.mean("partition")
    mean_hold = part_hold.mean("partition")
    # A side with no time at the port is one that the partition's own constraints leave untimed.
    late = extreme(own["port"], "max", max if direction == "input" else min)
    early = extreme(own_hold["port"], "min", min if direction == "input" else max)
    budget_max = budget_min = None
    if direction == "input":
        if late is not None:
            budget_max = late - mean_setup
        if early is not None:
            budget_min = early - mean_hold
    else:
        clock = part_setup.clock
        if late is not None:
            budget_max = clock["period"] + mean_setup - clock["setup_uncertainty"] - late
        if early is not None:
            budget_min = mean_hold + part_hold.clock["hold_uncertainty"] - early
    # A port held constant by the partition's own constraints (scan_en) reaches no pin inside with a time,
    # and has no budget on that side.
    for side, session in (("max", part_setup), ("min", part_hold)):
        inner = session.points[key]["inner"].values()
        if not any(times[(transition, side)] is not None for times in inner for transition in TRANSITIONS):
            if side == "max":
                budget_max = None
            else:
                budget_min = None
    row["budget_max_ps"] = budget_max
    row["budget_min_ps"] = budget_min

    # At setup an input's arrival inside the copy may come no later, and an output driver's required time
    # no earlier, than in the partition's own session. At hold it is the reverse.
    flat_first = direction == "output"
    for side, flat, part, budget in (("max", flat_setup, part_setup, budget_max),
                                     ("min", flat_hold, part_hold, budget_min)):
        entry = flat.points.get((context, port))
        if entry is None:
            fail(f"{mode}: {context}/{port} is not in {flat.path}")
        inner = entry["inner"]
        slack = None
        if inner and budget is not None:
            slack = inner_slack(part.points[key]["inner"], inner, part.mean("partition"), flat.mean(context),
                                side, flat_first if side == "max" else not flat_first)
        row[f"slack_{side}_ps"] = slack
        if slack is None:
            row[f"flat_{side}_ps"] = None
        else:
            row[f"flat_{side}_ps"] = budget - slack if side == "max" else budget + slack
    return row


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def base(port):
    return re.sub(r"\[\d+\]$", "", port)


def text(value, digits=1):
    return "" if value is None else f"{value:.{digits}f}"


parser = argparse.ArgumentParser()
parser.add_argument("--mode", nargs=5, action="append", required=True,
                    metavar=("NAME", "PARTITION_SETUP", "PARTITION_HOLD", "FLAT_SETUP", "FLAT_HOLD"),
                    help="a mode and the four sessions' tables: the partition alone and flat, at the setup and "
                         "the hold corner")
parser.add_argument("--contexts", nargs="+", required=True, help="the placed copies")
parser.add_argument("--table", required=True, help="every port in every mode and context")
parser.add_argument("--report", required=True, help="worst slacks by mode, context and port group")
args = parser.parse_args()

rows = []
for mode, *paths in args.mode:
    sessions = [Session(path) for path in paths]
    part_setup = sessions[0]

    # Every port but the clock carries a delay in the mode's constraints.
    ports = sorted({port for context, port in part_setup.points if context == "partition"}, key=natural)
    for port in ports:
        if port not in part_setup.delays:
            fail(f"{mode}: port {port} has no input or output delay in the partition's constraints")
    if not ports:
        fail(f"{mode}: no ports in {part_setup.path}")
    for context in args.contexts:
        for flat in sessions[2:]:
            flat_ports = {port for each, port in flat.points if each == context}
            if set(ports) != flat_ports:
                fail(f"{mode}: {context} in {flat.path} has other pins than the partition: "
                     f"{sorted(set(ports) ^ flat_ports, key=natural)[:5]}")
        for port in ports:
            rows.append(compare(mode, port, context, sessions))

# CHECKS
# A slack below zero is a budget that the placed copy does not meet. A side with no flat figure is
# untimed in that mode, which is allowed where it holds in every copy and the port is timed in another
# mode or on its other side.
failures = []
timed = {}
for row in rows:
    for side in ("max", "min"):
        slack = row[f"slack_{side}_ps"]
        if slack is not None and not math.isfinite(slack):
            failures.append(f"{row['mode']} {row['context']}/{row['port']} {side}: slack is not a number")
        elif slack is not None and slack < 0:
            failures.append(f"{row['mode']} {row['context']}/{row['port']} {side}: flat "
                            f"{row[f'flat_{side}_ps']:.1f} ps against a budget of {row[f'budget_{side}_ps']:.1f} ps, "
                            f"slack {slack:.1f} ps")
        timed.setdefault((row["mode"], row["port"], side), set()).add(slack is not None)
for (mode, port, side), states in timed.items():
    if len(states) > 1:
        failures.append(f"{mode} {port} {side}: timed in some placed copies and not in others")
constant = sorted({row["port"] for row in rows} - {row["port"] for row in rows
                                                   if row["budget_max_ps"] is not None or row["budget_min_ps"] is not None},
                  key=natural)
for port in sorted({row["port"] for row in rows} - set(constant), key=natural):
    if not any(True in states for (mode, each, side), states in timed.items() if each == port):
        failures.append(f"{port}: no flat figure in any mode or copy")

# TABLE
columns = ["mode", "context", "port", "direction", "sdc_max_ps", "budget_max_ps", "flat_max_ps", "slack_max_ps",
           "sdc_min_ps", "budget_min_ps", "flat_min_ps", "slack_min_ps", "status"]
with open(args.table, "w", newline="") as stream:
    writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
    writer.writerow(columns)
    for row in rows:
        slacks = [row["slack_max_ps"], row["slack_min_ps"]]
        if any(slack is not None and slack < 0 for slack in slacks):
            row["status"] = "missed"
        elif all(slack is None for slack in slacks):
            row["status"] = "untimed"
        elif any(slack is None for slack in slacks):
            row["status"] = "met, one side untimed"
        else:
            row["status"] = "met"
        writer.writerow([text(row[column], 2) if column.endswith("_ps") else row[column] for column in columns])

# REPORT
lines = []
for mode in dict.fromkeys(row["mode"] for row in rows):
    lines.append(f"{mode}: worst slack by placed copy, setup at the setup corner, hold at the hold corner (ps)")
    for context in args.contexts:
        selected = [row for row in rows if row["mode"] == mode and row["context"] == context]
        parts = []
        for side, label in (("max", "setup"), ("min", "hold")):
            timed_rows = [row for row in selected if row[f"slack_{side}_ps"] is not None]
            if timed_rows:
                worst = min(timed_rows, key=lambda row: row[f"slack_{side}_ps"])
                parts.append(f"{label} {worst[f'slack_{side}_ps']:+.1f} at {worst['port']}")
            else:
                parts.append(f"{label} untimed")
        untimed = [row for row in selected if row["slack_max_ps"] is None or row["slack_min_ps"] is None]
        lines.append(f"  {context}: {', '.join(parts)}; {len(selected)} ports, {len(untimed)} with an untimed side")
    lines.append(f"{mode}: by port group, budget and worst flat figure over the copies, from the mean arrival (ps)")
    groups = {}
    for row in rows:
        if row["mode"] == mode:
            groups.setdefault(base(row["port"]), []).append(row)
    for group in sorted(groups, key=natural):
        members = groups[group]
        parts = []
        for side, label, pick in (("max", "max", max), ("min", "min", min)):
            flats = [row[f"flat_{side}_ps"] for row in members if row[f"flat_{side}_ps"] is not None]
            budgets = [row[f"budget_{side}_ps"] for row in members if row[f"budget_{side}_ps"] is not None]
            sdc = members[0][f"sdc_{side}_ps"]
            worst = f"{pick(flats):.1f}" if flats else "untimed"
            slacks = [row[f"slack_{side}_ps"] for row in members if row[f"slack_{side}_ps"] is not None]
            slack = f"{min(slacks):+.1f}" if slacks else "-"
            budget = f"{budgets[0]:.1f}" if budgets else "untimed"
            sdc = "-" if sdc is None else f"{sdc:g}"
            parts.append(f"{label} sdc {sdc} budget {budget} flat {worst} slack {slack}")
        lines.append(f"  {group:14s} {members[0]['direction']:6s} {'; '.join(parts)}")
if constant:
    lines.append(f"constant in every mode under the partition's own constraints, so without a budget: "
                 f"{' '.join(constant)}")
lines += [f"FAIL {failure}" for failure in failures]
lines.append("partition_budgets: " + ("FAIL" if failures else "PASS"))
with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines[-40:] if failures else lines))
if failures:
    sys.exit(1)
