import argparse
import collections
import json
import re
import sys

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SRAM_ROLES = (
    (re.compile(r"^u_level([1-7])\.u_table\.u_ram$"), "level{}"),
    (re.compile(r"^u_leaf_store\.g_half\[([01])\]\.u_sram\.u_ram$"), "leaf{}"),
)

# Clock tree cells by name: the tree builder's buffers, the SRAM clock buffers of the partition's clock
# tree script, and the trunk, taps and pads of the top's.
CLOCK_NAMES = (
    ("clock tree, tree builder", r"^clkbuf_"),
    ("clock tree, SRAM clock buffers", r"^sram_clock_buffer_"),
    ("clock tree, trunk, taps and pads", r"^clk_(trunk|top|ring|group)_"),
)
CLOCK_MASTERS = r"^(BUF|INV|CKINV)"
GATE_MASTERS = r"^ICG"
FLOP_MASTERS = r"^(SDF|DFF|DHL|DLL)"
HOLD_NAMES = r"^(write_data_)?hold"
HOLD_MASTERS = r"^HB[0-9]"
FILL_MASTERS = r"^(FILLER|TAPCELL|DECAP)"
CELL_MASTERS = r"_ASAP7_75t_(R|L|SL)$"
BUFFER_MASTERS = r"^(BUF|INV|CKINV|HB)"

# Sign-off's own groups, each with the categories that make it up.
SIGNOFF_GROUPS = (
    ("clock_power_mw", ("clock tree", "clock gates")),
    ("sequential_power_mw", ("flip-flops",)),
    ("combinational_power_mw", ("hold cells", "other combinational", "fill and tap")),
    ("macro_power_mw", ("SRAM", "hardened blocks")),
)


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_report(path):
    try:
        with open(path) as stream:
            figures = json.load(stream)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{path}: no figures read ({error})")
    for name in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path}: figure {name} is missing")
    return figures


def read_instances(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        fail(f"{path} lacks the column(s) {', '.join(missing)}")
    index = {name: header.index(name) for name in COLUMNS}
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
        try:
            powers = [float(fields[index[name]]) for name in COLUMNS[2:]]
        except ValueError:
            fail(f"{path} line {number} has a power that is not a number")
        rows.append((fields[index["instance"]], fields[index["cell"]], *powers))
    if not rows:
        fail(f"{path} lists no instances")
    return rows


# NETLIST CLOCKS
# A flop is gated when the net at its clock pin, followed back through buffers and inverters, starts at
# a clock gate's output.
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def plain(name):
    return name.strip().lstrip("\\")


def read_clock_sources(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"{path}: {error}")
    masters = {}
    clock_nets = {}
    drivers = {}
    inputs = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), plain(match.group(2))
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        masters[name] = master
        if re.search(FLOP_MASTERS, master) and "CLK" in pins:
            clock_nets[name] = pins["CLK"]
        if re.search(GATE_MASTERS, master) and "GCLK" in pins:
            drivers[pins["GCLK"]] = name
        elif re.search(BUFFER_MASTERS, master) and "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = name
            inputs[name] = pins["A"]
    if not masters:
        fail(f"{path}: no cell instances read")
    gated = {}
    for flop, net in clock_nets.items():
        seen = set()
        state = False
        while net in drivers and net not in seen:
            seen.add(net)
            driver = drivers[net]
            if re.search(GATE_MASTERS, masters[driver]):
                state = True
                break
            net = inputs[driver]
        gated[flop] = state
    return gated


# CATEGORIES
def classify(instance, cell, args, blocks, clock_names):
    if re.search(FILL_MASTERS, cell):
        return "fill and tap"
    if cell == args.macro:
        for pattern, label in SRAM_ROLES:
            match = pattern.match(instance)
            if match:
                return "SRAM " + label.format(match.group(1))
        fail(f"SRAM {instance} has no role (level1 to level7, leaf0, leaf1)")
    if cell in blocks:
        return "hardened blocks"
    if not re.search(CELL_MASTERS, cell):
        return None
    if re.search(CLOCK_MASTERS, cell):
        for label, pattern in clock_names:
            if pattern.search(instance):
                return label
    if re.search(GATE_MASTERS, cell):
        return "clock gates"
    if re.search(FLOP_MASTERS, cell):
        return "flip-flops"
    if re.search(HOLD_NAMES, instance) or re.search(HOLD_MASTERS, cell):
        return "hold cells"
    return "other combinational"


def category_order():
    order = [f"SRAM level{k}" for k in range(1, 8)] + ["SRAM leaf0", "SRAM leaf1"]
    order += ["SRAM allowance", "hardened blocks"]
    order += [label for label, _ in CLOCK_NAMES]
    order += ["clock gates", "flip-flops, gated", "flip-flops, ungated", "flip-flops", "hold cells",
              "other combinational", "fill and tap"]
    return order


def breakdown(label, report_path, instances_path, netlist, args, blocks, totals):
    figures = read_report(report_path)
    rows = read_instances(instances_path)
    gated = read_clock_sources(netlist) if netlist else None
    clock_names = [(name, re.compile(pattern)) for name, pattern in CLOCK_NAMES]
    power = collections.defaultdict(float)
    count = collections.Counter()
    parts = collections.defaultdict(float)
    unknown = []
    for instance, cell, internal, switching, leakage, total in rows:
        category = classify(instance, cell, args, blocks, clock_names)
        if category is None:
            unknown.append(f"{instance} ({cell}, {total * 1e3:.4f} mW)")
            continue
        parts["internal_power_mw"] += internal * 1e3
        parts["switching_power_mw"] += switching * 1e3
        parts["leakage_power_mw"] += leakage * 1e3
        if category == "hardened blocks":
            if total != 0.0:
                fail(f"{label}: block {instance} has power of its own in {instances_path}")
            if blocks[cell] not in totals:
                fail(f"{label}: block {instance} ({cell}) comes before the level that gives its power")
            power[category] += totals[blocks[cell]]
            count[category] += 1
            continue
        if category == "flip-flops" and gated is not None:
            if instance not in gated:
                fail(f"{label}: flop {instance} is not in the netlist {netlist}")
            category = "flip-flops, gated" if gated[instance] else "flip-flops, ungated"
        power[category] += total * 1e3
        count[category] += 1
    if unknown:
        fail(f"{label}: {len(unknown)} instance(s) fall in no category: " + ", ".join(unknown[:10]))
    srams = sum(value for name, value in count.items() if name.startswith("SRAM "))
    power["SRAM allowance"] = srams * args.allowance_mw
    count["SRAM allowance"] = srams
    total = sum(power.values())
    signoff = figures["power_mw"]
    difference = 100.0 * (total - signoff) / signoff if signoff else float("inf")
    totals[label] = total
    return {"power": power, "count": count, "total": total, "figures": figures, "difference": difference,
            "parts": parts}


def group_sum(result, members):
    return sum(value for name, value in result["power"].items()
               if any(name == member or name.startswith(member) for member in members))


# OUTPUT
def tables(levels, results, allowance):
    order = [name for name in category_order()
             if any(result["count"][name] or result["power"][name] for result in results)]
    heading = ["category"] + [f"{label} cells" for label in levels] + [f"{label} mW" for label in levels]
    rows = []
    for name in order:
        shown = f"SRAM allowance, {allowance:g} mW each" if name == "SRAM allowance" else name
        rows.append([shown] + [str(r["count"][name]) for r in results] + [f"{r['power'][name]:.3f}" for r in results])
    rows.append(["total"] + [""] * len(levels) + [f"{r['total']:.3f}" for r in results])
    rows.append(["sign-off power_mw"] + [""] * len(levels) + [f"{r['figures']['power_mw']:.3f}" for r in results])
    rows.append(["difference %"] + [""] * len(levels) + [f"{round(r['difference'], 3) + 0.0:+.3f}" for r in results])

    group_heading = ["sign-off figure"] + [f"{label} here" for label in levels]
    group_heading += [f"{label} sign-off" for label in levels]
    groups = []
    for figure, members in SIGNOFF_GROUPS:
        groups.append([figure] + [f"{group_sum(r, members):.3f}" for r in results]
                      + [f"{r['figures'][figure]:.3f}" for r in results])
    for figure in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        groups.append([figure + " (cells)"] + [f"{r['parts'][figure]:.3f}" for r in results]
                      + [f"{r['figures'][figure]:.3f}" for r in results])
    return (heading, rows), (group_heading, groups)


def write_tsv(path, table):
    heading, rows = table
    with open(path, "w") as stream:
        for row in [heading] + rows:
            stream.write("\t".join(row) + "\n")


def write_rst(path, titles, tables_):
    with open(path, "w") as stream:
        for title, (heading, rows) in zip(titles, tables_):
            stream.write(f".. list-table:: {title}\n   :header-rows: 1\n\n")
            for row in [heading] + rows:
                stream.write("   * - " + "\n     - ".join(cell or " " for cell in row) + "\n")
            stream.write("\n")


def write_text(table):
    heading, rows = table
    widths = [max(len(row[column]) for row in [heading] + rows) for column in range(len(heading))]
    for row in [heading] + rows:
        print("  ".join(cell.ljust(widths[0]) if column == 0 else cell.rjust(widths[column])
                        for column, cell in enumerate(row)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("LABEL", "REPORT", "INSTANCES"),
                        help="a level's report.json and power/instances.tsv; a level whose power a block takes "
                        "comes first")
    parser.add_argument("--netlist", nargs=2, action="append", default=[], metavar=("LABEL", "NETLIST"),
                        help="the level's netlist, to split the flops into gated and ungated")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=LABEL",
                        help="a hardened block's cell, counted with the total of the level LABEL")
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--allowance-mw", type=float, required=True, help="sign-off's allowance for each SRAM")
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    parser.add_argument("--out", required=True, help="prefix of the .tsv, _groups.tsv and .rst files")
    args = parser.parse_args()

    blocks = {}
    for item in args.block:
        cell, _, label = item.partition("=")
        if not cell or not label:
            fail(f"--block {item} is not CELL=LABEL")
        blocks[cell] = label
    netlists = dict(args.netlist)
    labels = [level[0] for level in args.level]
    unknown = sorted(set(netlists) - set(labels))
    if unknown:
        fail(f"netlist given for no level: {', '.join(unknown)}")

    totals = {}
    results = [breakdown(label, report, instances, netlists.get(label), args, blocks, totals)
               for label, report, instances in args.level]
    main_table, group_table = tables(labels, results, args.allowance_mw)
    write_tsv(args.out + ".tsv", main_table)
    write_tsv(args.out + "_groups.tsv", group_table)
    write_rst(args.out + ".rst", ["Power by category, mW", "Sums against sign-off's groups, mW"],
              [main_table, group_table])
    write_text(main_table)
    print()
    write_text(group_table)

    failed = [f"{label}: {r['total']:.3f} mW against sign-off's {r['figures']['power_mw']:.3f} mW "
              f"({r['difference']:+.2f}%)" for label, r in zip(labels, results)
              if not abs(r["difference"]) <= args.tolerance_pct]
    if failed:
        fail("total off by more than {:g}%: {}".format(args.tolerance_pct, "; ".join(failed)))


if __name__ == "__main__":
    main()
