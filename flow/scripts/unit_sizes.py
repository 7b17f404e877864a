import argparse
import collections
import json
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN = re.compile(r"\.(\w+)\((.*)\)\s*,?\s*$")
CONSTANT = re.compile(r"^\d+'[bhd][0-9a-fA-FxXzZ_]+$")
ANONYMOUS = re.compile(r"^_\d+_$")
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF)")

# Output pins of the kit's cells and the SRAM model. A pin that is missing here leaves a net without
# a driver, and one added wrongly gives a net two, so both fail the driver check below.
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}

# RTL PARSING
RTL_INSTANCE = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", re.M)
RTL_MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
RTL_DECLARATION = re.compile(r"^\s*(?:input|output)?\s*logic\b[^;]*?(\w+)\s*(?:\[[^\]]*\]\s*)*;", re.M)
RTL_PORT = re.compile(r"^\s*(input|output)\s+logic\b[^,;)]*?(\w+)\s*(?:,|\)|$)", re.M)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_rtl(rtl_dir):
    modules = {}
    for path in sorted(pathlib.Path(rtl_dir).glob("*.sv")):
        text = strip_comments(path.read_text())
        for match in RTL_MODULE.finditer(text):
            modules[match.group(1)] = text
    return modules


def rtl_children(modules, top):
    text = modules[top]
    children = {}
    for match in RTL_INSTANCE.finditer(text):
        module, name = match.groups()
        if module in modules or module.endswith("_ASAP7_75t_R"):
            children[name] = module
    signals = set(RTL_DECLARATION.findall(text))
    signals |= {name for direction, name in RTL_PORT.findall(text)}
    return children, signals


def module_outputs(modules, module):
    text = modules[module]
    return {name for direction, name in RTL_PORT.findall(text) if direction == "output"}


# NETLIST PARSING
def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression.strip("{} ")
    items = []
    for item in expression.split(","):
        item = item.strip()
        if item and not CONSTANT.match(item):
            items.append(item)
    return items


def read_netlist(path):
    cells = []
    inputs = set()
    outputs = set()
    top = None
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is not None:
                if line.strip() == ");":
                    cells.append(current)
                    current = None
                    continue
                pin = PIN.match(line.strip())
                if not pin:
                    sys.exit(f"unit sizes: unparsed pin line in {path}: {line.strip()}")
                current["pins"].append((pin.group(1), bits(pin.group(2))))
                continue
            stripped = line.strip()
            if stripped.startswith("module "):
                top = stripped.split()[1].split("(")[0]
                continue
            if stripped.startswith(("input ", "output ")):
                direction, _, rest = stripped.partition(" ")
                width = re.match(r"\[(\d+):(\d+)\]\s*(\w+);", rest)
                if width:
                    high, low, name = int(width.group(1)), int(width.group(2)), width.group(3)
                    names = [f"{name}[{index}]" for index in range(low, high + 1)]
                else:
                    names = [rest.rstrip(";").strip()]
                (inputs if direction == "input" else outputs).update(names)
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) != "module":
                current = {"master": instance.group(1), "name": instance.group(2).lstrip("\\"), "pins": []}
    if current is not None:
        sys.exit(f"unit sizes: instance {current['name']} is not closed in {path}")
    if not cells:
        sys.exit(f"unit sizes: no instance found in {path}")
    return top, cells, inputs, outputs


# UNITS OF NAMED INSTANCES
def named_unit(name, children, signals):
    if ANONYMOUS.match(name):
        return None
    first = re.split(r"[.\[$]", name, maxsplit=1)[0]
    if first in children:
        return first
    if first in signals:
        return "own"
    sys.exit(f"unit sizes: instance {name} names neither an RTL instance nor a signal of the top module")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--rtl", required=True, help="folder of the RTL")
    parser.add_argument("--cell-counts", help="cell count report of the same netlist, whose totals must agree")
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    modules = read_rtl(args.rtl)
    top, cells, inputs, outputs = read_netlist(args.netlist)
    if top not in modules:
        sys.exit(f"unit sizes: module {top} of the netlist is not in {args.rtl}")
    children, signals = rtl_children(modules, top)

    # Clock gates of the module itself count with its own logic, and hardened blocks stand apart.
    masters = {cell["master"] for cell in cells}
    unit_of_child = {}
    for name, module in children.items():
        if module == "sgc_clock_gate":
            unit_of_child[name] = "own"
        elif module in masters:
            unit_of_child[name] = "block"
        else:
            unit_of_child[name] = name

    # DRIVERS AND READERS
    driver = {}
    readers = collections.defaultdict(list)
    for index, cell in enumerate(cells):
        block_outputs = set()
        if cell["master"] in modules:
            block_outputs = module_outputs(modules, cell["master"])
        for pin, nets in cell["pins"]:
            is_output = pin in OUTPUT_PINS or pin in block_outputs
            for net in nets:
                if is_output:
                    if net in driver or net in inputs:
                        sys.exit(f"unit sizes: net {net} has more than one driver")
                    driver[net] = index
                else:
                    readers[net].append(index)
    for net in readers:
        if net not in driver and net not in inputs:
            sys.exit(f"unit sizes: net {net} has no driver")

    # NAMED INSTANCES
    unit = []
    for cell in cells:
        if cell["master"] in modules:
            if unit_of_child.get(cell["name"]) != "block":
                sys.exit(f"unit sizes: block {cell['name']} of {cell['master']} is not an RTL instance")
            unit.append("block")
            continue
        if not CELL.match(cell["master"]) and cell["master"] != "fakeram_256x128":
            sys.exit(f"unit sizes: instance {cell['name']} of {cell['master']} is not a kit cell or SRAM")
        child = named_unit(cell["name"], children, signals)
        unit.append(unit_of_child[child] if child in unit_of_child else child)

    # UNNAMED GATES
    # A gate takes the unit that its output reaches through other unnamed gates (sinks), and the unit
    # that reaches its inputs (sources). Logic between two units goes to the one it feeds, unless one
    # unit alone drives it, as with a level's next-address adder that feeds the next level's SRAM.
    sys.setrecursionlimit(100000)
    sink_memo = {}
    source_memo = {}

    def sinks(index):
        if index in sink_memo:
            return sink_memo[index]
        found = set()
        for pin, nets in cells[index]["pins"]:
            if pin not in OUTPUT_PINS:
                continue
            for net in nets:
                for reader in readers[net]:
                    if unit[reader] is None:
                        found |= sinks(reader)
                    elif unit[reader] != "block":
                        found.add(unit[reader])
        sink_memo[index] = frozenset(found)
        return sink_memo[index]

    def sources(index):
        if index in source_memo:
            return source_memo[index]
        found = set()
        for pin, nets in cells[index]["pins"]:
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                if net in inputs:
                    continue
                source = driver[net]
                if unit[source] is None:
                    found |= sources(source)
                elif unit[source] != "block":
                    found.add(unit[source])
        source_memo[index] = frozenset(found)
        return source_memo[index]

    order = ["own"] + list(children)
    rules = collections.Counter()
    shared = []
    assigned = list(unit)
    for index, cell in enumerate(cells):
        if unit[index] is not None:
            continue
        ahead = sinks(index)
        behind = sources(index)
        if len(ahead) == 1 and (ahead <= behind or len(behind) != 1):
            assigned[index] = next(iter(ahead))
            rules["sink"] += 1
        elif len(behind) == 1:
            assigned[index] = next(iter(behind))
            rules["source"] += 1
        elif len(ahead & behind) == 1:
            assigned[index] = next(iter(ahead & behind))
            rules["sink and source"] += 1
        elif ahead & behind:
            # Synthesis merged logic of neighbouring units: the first of them in the RTL takes it
            assigned[index] = min(ahead & behind, key=order.index)
            rules["shared"] += 1
            shared.append(f"{cell['name']} {cell['master']} between {', '.join(sorted(ahead & behind))}")
        elif not behind:
            # Fed by input ports alone: the level's own input logic
            assigned[index] = "own"
            rules["ports"] += 1
        else:
            sys.exit(f"unit sizes: gate {cell['name']} ({cell['master']}) feeds {sorted(ahead)} "
                     f"and is fed by {sorted(behind)}, so it has no single unit")

    # COUNTS
    table = collections.OrderedDict()
    for name in ["own"] + [name for name in children if unit_of_child[name] == name]:
        table[name] = {"module": top if name == "own" else children[name],
                       "cells": 0, "registers": 0, "clock_gates": 0, "srams": 0}
    blocks = collections.Counter()
    for index, cell in enumerate(cells):
        if assigned[index] == "block":
            blocks[cell["master"]] += 1
            continue
        row = table[assigned[index]]
        master = cell["master"]
        if master == "fakeram_256x128":
            row["srams"] += 1
        else:
            row["cells"] += 1
            if REGISTER.match(master):
                row["registers"] += 1
            if master.startswith("ICG"):
                row["clock_gates"] += 1

    empty = [name for name, row in table.items() if name != "own" and row["cells"] + row["srams"] == 0]
    if empty:
        sys.exit(f"unit sizes: RTL instances without any cell in the netlist: {', '.join(empty)}")

    totals = {key: sum(row[key] for row in table.values())
              for key in ("cells", "registers", "clock_gates", "srams")}
    summary = {"netlist": args.netlist, "top": top, "units": table, "blocks": dict(blocks),
               "totals": totals, "unnamed_gates_by_rule": dict(rules), "shared_gates": shared}

    # CROSS-CHECK WITH THE CELL COUNT REPORT
    if args.cell_counts:
        with open(args.cell_counts) as report:
            counts = json.load(report)
        expected = (counts["standard_cells"], counts["by_kind"].get("flops", 0),
                    counts["by_kind"].get("clock_gates", 0), counts["macros"].get("fakeram_256x128", 0))
        found = (totals["cells"], totals["registers"], totals["clock_gates"], totals["srams"])
        if expected != found:
            sys.exit(f"unit sizes: cells, registers, clock gates and SRAMs are {found} by unit but "
                     f"{expected} in {args.cell_counts}")

    with open(args.json, "w") as report:
        json.dump(summary, report, indent=2)

    print(f"{'unit':20} {'module':16} {'cells':>7} {'registers':>9} {'gates':>5} {'SRAMs':>5}")
    for name, row in table.items():
        print(f"{name:20} {row['module']:16} {row['cells']:7} {row['registers']:9} "
              f"{row['clock_gates']:5} {row['srams']:5}")
    print(f"{'total':37} {totals['cells']:7} {totals['registers']:9} "
          f"{totals['clock_gates']:5} {totals['srams']:5}")
    for master, count in sorted(blocks.items()):
        print(f"block {master} {count}")
    print("unnamed gates by rule " + ", ".join(f"{rule} {count}" for rule, count in sorted(rules.items())))
    for line in shared:
        print(f"shared gate {line}")


if __name__ == "__main__":
    main()
