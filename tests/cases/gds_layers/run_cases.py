import argparse
import os
import re
import subprocess
import sys

import generate

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "..", "flow", "scripts", "gds_layer_changes.py")
ECO_LAYERS = "M1 V1 M2 V2 M3 V3 M4"
TIME_LIMIT = 120  # s for each case

# CASES
# case, start, changed, options, exit code, layers on the 'changed layers' line in any order, layers on
# FAIL lines
CASES = [
    ("same", "base", "base", [], 0, "none", ""),
    ("same_expect", "base", "base", ["--expect", ECO_LAYERS], 1, "none", ECO_LAYERS),
    ("flattened", "base", "base_flat", [], 0, "none", ""),
    ("eco", "base", "eco", ["--expect", ECO_LAYERS], 0, ECO_LAYERS, ""),
    ("extra_m5", "base", "eco_m5", ["--expect", ECO_LAYERS], 1, "M1 V1 M2 V2 M3 V3 M4 M5", "M5"),
    ("extra_v4", "base", "eco_v4", ["--expect", ECO_LAYERS], 1, "M1 V1 M2 V2 M3 V3 M4 V4 M5", "V4 M5"),
    ("unchanged_m1", "base", "eco_no_m1", ["--expect", ECO_LAYERS], 1, "V1 M2 V2 M3 V3 M4", "M1"),
    ("unnamed_layer", "base", "eco_keepout", ["--expect", ECO_LAYERS], 1, "M1 V1 M2 V2 M3 V3 M4 31/0", "31/0"),
    ("child_cell", "base", "child", [], 0, "M1", ""),
    ("placement", "base", "placement", [], 0, "M1 M1.PIN BOUNDARY", ""),
    ("label", "base", "label", [], 0, "M4.LABEL", ""),
    ("truncated", "base", "truncated", [], 2, None, ""),
    ("not_gds", "base", "not_gds", [], 2, None, ""),
    ("missing_file", "base", "missing", [], 2, None, ""),
    ("other_top", "base", "other_top", [], 2, None, ""),
    ("unknown_layer", "base", "eco", ["--expect", "M1 V1 MX"], 2, None, ""),
]


def run_case(folder, case):
    name, start, changed, options, exit_code, layers, fail_layers = case
    command = [sys.executable, SCRIPT, os.path.join(folder, start + ".gds"), os.path.join(folder, changed + ".gds"),
               "--top", generate.TOP, "--tsv", os.path.join(folder, name + ".tsv"), "--threads", "1"] + options
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return f"no result within {TIME_LIMIT} s"
    with open(os.path.join(folder, name + ".log"), "w") as log:
        log.write(result.stdout + result.stderr)
    found = re.search(r"^changed layers: (.*)$", result.stdout, re.M)
    found_layers = found.group(1) if found else None
    failed = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("FAIL ")]
    misses = []
    if result.returncode != exit_code:
        misses.append(f"exit {result.returncode}, not {exit_code}")
    if found_layers is None or layers is None:
        same_layers = found_layers == layers
    else:
        same_layers = sorted(found_layers.split()) == sorted(layers.split())
    if not same_layers:
        misses.append(f"changed layers {found_layers}, not {layers}")
    if sorted(failed) != sorted(fail_layers.split()):
        misses.append(f"FAIL lines name {' '.join(failed) or 'nothing'}, not {fail_layers or 'nothing'}")
    return "; ".join(misses)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for the generated layouts and the logs")
    args = parser.parse_args()
    generate.write_cases(args.out)

    misses = 0
    for case in CASES:
        miss = run_case(args.out, case)
        print(f"{'MISS' if miss else 'PASS'} {case[0]}" + (f": {miss}" if miss else ""))
        misses += bool(miss)
    print(f"{len(CASES) - misses} of {len(CASES)} cases pass")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
