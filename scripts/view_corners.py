import argparse
import gzip
import re
import sys

# The library header's name and nominal conditions lie in its first lines.
HEADER_LINES = 200


def fail(message):
    print(f"view_corners: FAIL {message}")
    sys.exit(1)


def header(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            text = "".join(line for _, line in zip(range(HEADER_LINES), stream))
    except OSError as error:
        fail(f"can't read {path}: {error}")
    name = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([-\d.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*([-\d.]+)", text, re.M)
    if not name or not voltage or not temperature:
        fail(f"{path} has no library name, nominal voltage or nominal temperature")
    return name.group(1), float(voltage.group(1)), float(temperature.group(1))


def pairs(items, option):
    found = {}
    for item in items:
        corner, _, path = item.partition("=")
        if not corner or not path or corner in found:
            fail(f"{option} takes CORNER=LIBERTY once a corner, not {item}")
        found[corner] = path
    return found


parser = argparse.ArgumentParser()
parser.add_argument("--view", action="append", required=True, metavar="CORNER=LIBERTY",
                    help="a timing view written for the corner")
parser.add_argument("--kit", action="append", required=True, metavar="CORNER=LIBERTY",
                    help="one of the kit's cell libraries of the corner")
args = parser.parse_args()

views = pairs(args.view, "--view")
kits = pairs(args.kit, "--kit")
failures = []
for corner, path in views.items():
    if corner not in kits:
        fail(f"no kit library given for {corner}")
    name, voltage, temperature = header(path)
    _, kit_voltage, kit_temperature = header(kits[corner])
    if not name.endswith(f"_{corner}"):
        failures.append(f"{path} is the library {name}, not one of the corner {corner}")
    if (voltage, temperature) != (kit_voltage, kit_temperature):
        failures.append(f"{path} is at {voltage} V and {temperature} C, the kit's {corner} cells at "
                        f"{kit_voltage} V and {kit_temperature} C")
    print(f"view_corners: {corner} {name} at {voltage} V and {temperature} C")
for failure in failures:
    print(f"view_corners: FAIL {failure}")
if failures:
    sys.exit(1)
print("view_corners: PASS")
