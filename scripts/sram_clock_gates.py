import argparse
import csv
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[().,;{}\[\]:=]|\S")
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1")
NUMBER = re.compile(r"-?\d+(\.\d+)?$")

failures = []


def fail(message):
    print(f"sram_clock_gates: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")


def pin_directions(paths):
    """{master: {pin: direction}} from the LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif macro and len(words) == 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                directions[macro][pin] = words[1].rstrip(";").upper()
            elif macro and len(words) == 2 and words[0] == "END" and words[1] == pin:
                pin = None
            elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                macro = None
    return directions


# NETLIST
# A structural netlist of one module: declarations, plain assignments and cell instances. Each
# connection is kept by pin, a bus pin bit by bit, with escaped names unescaped.
class Tokens:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.words = TOKEN.findall(text)
        self.at = 0
        self.path = path

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else None

    def next(self):
        word = self.peek()
        if word is None:
            fail(f"{self.path}: the netlist ends early")
        self.at += 1
        return word

    def expect(self, word):
        found = self.next()
        if found != word:
            fail(f"{self.path}: '{word}' expected, '{found}' found near token {self.at}")

    def name(self):
        word = self.next()
        if not re.match(r"\\\S+$|[A-Za-z_][A-Za-z0-9_$]*$", word):
            fail(f"{self.path}: a name expected, '{word}' found near token {self.at}")
        return word[1:] if word.startswith("\\") else word


def expression(tokens):
    """The bits of a connection, most significant first; None for a constant bit."""
    if tokens.peek() == "{":
        tokens.next()
        bits = expression(tokens)
        while tokens.peek() == ",":
            tokens.next()
            bits += expression(tokens)
        tokens.expect("}")
        return bits
    if tokens.peek() == ")":
        return []
    word = tokens.peek()
    if re.match(r"\d", word):
        tokens.next()
        return [None]
    name = tokens.name()
    if tokens.peek() == "[":
        tokens.next()
        index = tokens.next()
        if tokens.peek() == ":":
            fail(f"{tokens.path}: part-select of {name} in a connection is not read")
        tokens.expect("]")
        name = f"{name}[{index}]"
    return [name]


def read_netlist(path, top):
    tokens = Tokens(read_text(path), path)
    modules = {}
    while tokens.peek() is not None:
        tokens.expect("module")
        name = tokens.name()
        module = {"inputs": set(), "instances": {}, "aliases": []}
        while tokens.next() != ";":
            pass
        while True:
            word = tokens.next()
            if word == "endmodule":
                break
            if word in DECLARATIONS:
                width = None
                if tokens.peek() == "[":
                    tokens.next()
                    msb = int(tokens.next())
                    tokens.expect(":")
                    lsb = int(tokens.next())
                    tokens.expect("]")
                    width = (msb, lsb)
                while True:
                    net = tokens.name()
                    if word == "input":
                        if width:
                            step = 1 if width[0] <= width[1] else -1
                            module["inputs"].update(f"{net}[{bit}]" for bit in range(width[0], width[1] + step, step))
                        else:
                            module["inputs"].add(net)
                    if tokens.next() == ";":
                        break
            elif word == "assign":
                left = expression(tokens)
                tokens.expect("=")
                right = expression(tokens)
                tokens.expect(";")
                if len(left) != len(right):
                    fail(f"{path}: an assignment of {len(right)} bits to {len(left)}")
                module["aliases"] += list(zip(left, right))
            else:
                master = word[1:] if word.startswith("\\") else word
                instance = tokens.name()
                if instance in module["instances"]:
                    fail(f"{path}: {instance} is instantiated twice")
                pins = {}
                tokens.expect("(")
                while tokens.peek() != ")":
                    tokens.expect(".")
                    pin = tokens.name()
                    tokens.expect("(")
                    bits = expression(tokens)
                    tokens.expect(")")
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    if tokens.peek() == ",":
                        tokens.next()
                tokens.expect(")")
                tokens.expect(";")
                module["instances"][instance] = (master, pins)
        modules[name] = module
    if top not in modules:
        fail(f"{path}: no module {top}")
    return modules[top]


def connectivity(module, directions):
    """Each net's drivers and loads as (instance, pin), a driving port as (None, port)."""
    # Assigned nets are one net under the name on the right.
    alias = {}

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    for left, right in module["aliases"]:
        if left and right and resolve(left) != resolve(right):
            alias[resolve(left)] = resolve(right)
    drivers = {}
    loads = {}
    for port in module["inputs"]:
        drivers.setdefault(resolve(port), []).append((None, port))
    for instance, (master, pins) in module["instances"].items():
        if master not in directions:
            fail(f"{instance}: no LEF names the pins of {master}")
        for pin, net in pins.items():
            if net is None:
                continue
            direction = directions[master].get(pin)
            if direction is None:
                fail(f"{instance}: {master} has no pin {pin} in the LEF")
            side = drivers if direction == "OUTPUT" else loads
            side.setdefault(resolve(net), []).append((instance, pin))
    return resolve, drivers, loads


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="the partition's final netlist")
parser.add_argument("--top", default="sgc_partition")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master in the netlist")
parser.add_argument("--srams", nargs="+", required=True, help="every SRAM instance of the partition")
parser.add_argument("--sram-master", required=True)
parser.add_argument("--sram-clock-pin", required=True)
parser.add_argument("--gate-master", required=True)
parser.add_argument("--gate-clock-pin", required=True)
parser.add_argument("--tree-buffers", nargs="+", required=True, help="masters of the clock tree's buffers")
parser.add_argument("--clock-port", default="clk")
parser.add_argument("--sram-clocks", required=True, help="the partition's SRAM clock table")
parser.add_argument("--handoff", required=True, help="flat insertion of every SRAM clock pin in each placed copy")
parser.add_argument("--copies", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--table", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

directions = pin_directions(args.lef)
module = read_netlist(args.netlist, args.top)
resolve, drivers, loads = connectivity(module, directions)
instances = module["instances"]


def driver_of(instance, pin):
    """The one driver of the net on an instance's pin, or a failure's text."""
    net = instances[instance][1].get(pin)
    if net is None:
        return None, f"its pin {pin} is on no net"
    found = drivers.get(resolve(net), [])
    if len(found) != 1:
        return None, f"the net {net} on its pin {pin} has {len(found)} drivers"
    return found[0], None


# GATES AND TAPS
# Each SRAM's clock pin must be driven by its own gate alone, and the gate's clock pin by a buffer of
# the tree, whose buffers lead back to the clock port.
srams = sorted(name for name, (master, _) in instances.items() if master == args.sram_master)
for name in sorted(set(args.srams) - set(srams)):
    failures.append(f"{name}: no such SRAM in {args.netlist}")
for name in sorted(set(srams) - set(args.srams)):
    failures.append(f"{name}: an SRAM of {args.netlist} that is not in the list")

clocking = {}
for sram in srams:
    driver, problem = driver_of(sram, args.sram_clock_pin)
    if problem:
        failures.append(f"{sram}: {problem}")
        continue
    gate, gate_pin = driver
    if gate is None:
        failures.append(f"{sram}: its clock pin is driven by the port {gate_pin}, not by a clock gate {args.gate_master}")
        continue
    if instances[gate][0] != args.gate_master:
        failures.append(f"{sram}: its clock pin is driven by {gate} ({instances[gate][0]}), not by a clock gate {args.gate_master}")
        continue
    others = [load for load in loads.get(resolve(instances[sram][1][args.sram_clock_pin]), []) if load[0] != sram]
    if others:
        failures.append(f"{sram}: its gate {gate} also drives {' '.join(f'{inst}/{pin}' for inst, pin in others)}")
        continue

    driver, problem = driver_of(gate, args.gate_clock_pin)
    if problem:
        failures.append(f"{sram}: gate {gate}: {problem}")
        continue
    tap = driver[0]
    levels = 0
    buffer = tap
    while True:
        if buffer is None or instances[buffer][0] not in args.tree_buffers:
            what = "a port" if buffer is None else f"{buffer} ({instances[buffer][0]})"
            failures.append(f"{sram}: the clock of its gate {gate} comes through {what}, not from a buffer of the tree")
            break
        levels += 1
        inputs = [pin for pin in instances[buffer][1] if directions[instances[buffer][0]].get(pin) == "INPUT"]
        if len(inputs) != 1:
            failures.append(f"{sram}: the tree buffer {buffer} has {len(inputs)} inputs")
            break
        upstream, problem = driver_of(buffer, inputs[0])
        if problem:
            failures.append(f"{sram}: the tree buffer {buffer}: {problem}")
            break
        if upstream[0] is None:
            if upstream[1] != args.clock_port:
                failures.append(f"{sram}: the tree above its gate {gate} starts at the port {upstream[1]}, "
                                f"not at {args.clock_port}")
            else:
                clocking[sram] = (gate, tap, levels)
            break
        buffer = upstream[0]
        if levels > len(instances):
            failures.append(f"{sram}: the tree above its gate {gate} loops")
            break

# PARTITION CLOCKS
# Latency, the registers' mean and the lead of each SRAM in the partition, in ps.
partition = {}
lines = read_text(args.sram_clocks).splitlines()
if not lines or lines[0].split() != ["sram", "latency_ps", "registers_ps", "lead_ps"]:
    fail(f"{args.sram_clocks} does not start with the header sram latency_ps registers_ps lead_ps")
for number, line in enumerate(lines[1:], 2):
    words = line.split()
    if len(words) != 4 or not all(NUMBER.match(word) for word in words[1:]):
        fail(f"{args.sram_clocks} line {number}: unreadable: {line}")
    if words[0] in partition:
        fail(f"{args.sram_clocks} line {number}: {words[0]} a second time")
    partition[words[0]] = [float(word) for word in words[1:]]
for sram in args.srams:
    if sram not in partition:
        failures.append(f"{sram}: not in {args.sram_clocks}")
for sram in sorted(set(partition) - set(args.srams)):
    failures.append(f"{sram}: in {args.sram_clocks} but not in the list")

# FLAT INSERTION
# Every SRAM clock pin of every placed copy at every corner.
columns = [f"insertion_{corner}_ps" for corner in args.corners]
flat = {}
text = read_text(args.handoff)
reader = csv.DictReader(text.splitlines(), delimiter="\t")
missing = [name for name in ["copy", "pin", "kind"] + columns if name not in (reader.fieldnames or [])]
if missing:
    fail(f"{args.handoff} has no column {' '.join(missing)}")
for number, row in enumerate(reader, 2):
    if None in row or None in row.values():
        fail(f"{args.handoff} line {number}: not {len(reader.fieldnames)} fields")
    if row["kind"] != "sram":
        continue
    prefix = f"{row['copy']}/"
    suffix = f"/{args.sram_clock_pin}"
    pin = row["pin"].replace("\\", "")
    if not pin.startswith(prefix) or not pin.endswith(suffix):
        fail(f"{args.handoff} line {number}: {row['pin']} is no SRAM clock pin of {row['copy']}")
    sram = pin[len(prefix):-len(suffix)]
    key = (row["copy"], sram)
    if key in flat:
        fail(f"{args.handoff} line {number}: {row['pin']} a second time")
    values = []
    for column in columns:
        if not NUMBER.match(row[column]):
            fail(f"{args.handoff} line {number}: {column} is '{row[column]}'")
        values.append(float(row[column]))
    flat[key] = values
for copy in args.copies:
    for sram in args.srams:
        if (copy, sram) not in flat:
            failures.append(f"{copy}/{sram}: no flat insertion in {args.handoff}")
for copy, sram in sorted(set(flat) - {(copy, sram) for copy in args.copies for sram in args.srams}):
    failures.append(f"{copy}/{sram}: in {args.handoff} but no SRAM of the listed copies")

if failures:
    for failure in failures:
        print(f"sram_clock_gates: FAIL {failure}")
    sys.exit(1)

# TABLE AND REPORT
with open(args.table, "w", newline="") as stream:
    writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
    writer.writerow(["copy", "sram", "gate", "tap", "tree_levels", "latency_ps", "registers_ps", "lead_ps"] + columns)
    for copy in args.copies:
        for sram in args.srams:
            gate, tap, levels = clocking[sram]
            writer.writerow([copy, sram, gate, tap, levels] + [f"{value:.1f}" for value in partition[sram]]
                            + [f"{value:.1f}" for value in flat[(copy, sram)]])

width = max(len(sram) for sram in args.srams)
gate_width = max(len(clocking[sram][0]) for sram in args.srams)
tap_width = max(len(clocking[sram][1]) for sram in args.srams)
lines = ["PARTITION: each SRAM's gate, the tree buffer that clocks the gate, and the clock at the slow corner",
         f"{'sram':{width}s}  {'gate':{gate_width}s}  {'tap':{tap_width}s}  levels  latency  registers  lead ps"]
for sram in args.srams:
    gate, tap, levels = clocking[sram]
    latency, registers, lead = partition[sram]
    lines.append(f"{sram:{width}s}  {gate:{gate_width}s}  {tap:{tap_width}s}  {levels:6d}  {latency:7.1f}  "
                 f"{registers:9.1f}  {lead:7.1f}")
for corner_index, corner in enumerate(args.corners):
    lines += ["", f"FLAT INSERTION AT {corner}, ps",
              f"{'sram':{width}s}  " + "  ".join(f"{copy:>8s}" for copy in args.copies) + "  spread"]
    for sram in args.srams:
        values = [flat[(copy, sram)][corner_index] for copy in args.copies]
        lines.append(f"{sram:{width}s}  " + "  ".join(f"{value:8.1f}" for value in values)
                     + f"  {max(values) - min(values):6.1f}")
    every = [flat[key][corner_index] for key in flat]
    lines.append(f"{'all SRAM clock pins':{width}s}  earliest {min(every):.1f}, latest {max(every):.1f}, "
                 f"spread {max(every) - min(every):.1f}")
with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
print(f"sram_clock_gates: PASS, {len(args.srams)} SRAMs in each of {len(args.copies)} copies, "
      f"each behind its own {args.gate_master} on the tree")
