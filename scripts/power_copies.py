"""Each placed copy's own power on the workload, from sign-off's power check run on that copy's instance.

Every copy must have a report with the power figures; a missing report or figure fails. With the
workload's lookups per partition, the energy per lookup of each copy is given too.
"""
import argparse
import csv
import json
import sys

FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "workload_ns", "workload_energy_nj")


def fail(message):
    print(f"power_copies: {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--copy", action="append", required=True, metavar="INSTANCE=REPORT",
                    help="a placed copy and the report.json of sign-off's power check on it")
parser.add_argument("--lookups", help="lookups.tsv of the workload accesses: partition, lookups")
parser.add_argument("--table", required=True)
args = parser.parse_args()

lookups = {}
if args.lookups:
    try:
        with open(args.lookups) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                lookups[f"u_part{int(row['partition'])}"] = int(row["lookups"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"can't read {args.lookups}: {error}")

rows = []
for entry in args.copy:
    if "=" not in entry:
        fail(f"--copy {entry} is not INSTANCE=REPORT")
    copy, path = entry.split("=", 1)
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"{copy}: can't read {path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{copy}: {path} has no {', '.join(missing)}")
    row = {"copy": copy, **{name: figures[name] for name in FIGURES}}
    if lookups:
        if copy not in lookups or lookups[copy] <= 0:
            fail(f"{copy}: no lookups in {args.lookups}")
        row["lookups"] = lookups[copy]
        row["energy_per_lookup_pj"] = 1000.0 * figures["workload_energy_nj"] / lookups[copy]
    rows.append(row)

columns = list(rows[0])
with open(args.table, "w") as stream:
    stream.write("\t".join(columns) + "\n")
    for row in rows:
        stream.write("\t".join(f"{row[name]:.3f}" if isinstance(row[name], float) else str(row[name])
                               for name in columns) + "\n")
for row in rows:
    text = f"{row['copy']}: {row['power_mw']:.3f} mW (SRAMs {row['macro_power_mw']:.3f})"
    if "energy_per_lookup_pj" in row:
        text += f", {row['lookups']} lookups, {row['energy_per_lookup_pj']:.1f} pJ a lookup"
    print(text)
