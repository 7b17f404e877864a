import argparse
import re
import sys


def read_abstract(path):
    # SIZE and every pin's direction, use and shapes of each macro, from a LEF file.
    macros = {}
    macro = None
    pin = None
    layer = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ;").split()
            if not words or words[0] == "#":
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"size": None, "pins": {}})
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": None, "use": None, "shapes": []})
            elif words[0] == "OBS":
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                if layer is None or len(words) < 5:
                    sys.exit(f"abstract_pins: {path}:{number}: a RECT without its layer or corners")
                pin["shapes"].append((layer, *(round(float(value), 4) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
    if not macros:
        sys.exit(f"abstract_pins: no MACRO in {path}")
    return macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="LEF of the start layout")
    parser.add_argument("final", help="LEF of the final layout")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    start = read_abstract(args.start)
    final = read_abstract(args.final)
    failures = []
    for name, abstract in (("start", start), ("final", final)):
        if args.macro not in abstract:
            sys.exit(f"abstract_pins: no MACRO {args.macro} in the {name} LEF")
    start = start[args.macro]
    final = final[args.macro]

    if start["size"] != final["size"]:
        failures.append(f"size {final['size']} against {start['size']}")
    for pin in sorted(set(start["pins"]) | set(final["pins"])):
        if pin not in final["pins"]:
            failures.append(f"pin {pin} is missing")
        elif pin not in start["pins"]:
            failures.append(f"pin {pin} is new")
        else:
            before = start["pins"][pin]
            after = final["pins"][pin]
            if not after["shapes"]:
                failures.append(f"pin {pin} has no shape")
            for key in ("direction", "use"):
                if before[key] != after[key]:
                    failures.append(f"pin {pin} {key} {after[key]} against {before[key]}")
            if sorted(before["shapes"]) != sorted(after["shapes"]):
                failures.append(f"pin {pin} shapes {sorted(after['shapes'])} against {sorted(before['shapes'])}")

    for failure in failures:
        print(f"FAIL {args.macro}: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS {args.macro}: size {final['size'][0]} x {final['size'][1]} um and {len(final['pins'])} pins "
          "as at the start")


if __name__ == "__main__":
    main()
