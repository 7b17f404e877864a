import argparse
import json
import os
import re
import subprocess
import sys
import time

from cell_models import threshold_models

# Netlists of a level from the last stage back to the first with stitched chains. A DEF is turned
# into Verilog here; where a stage has both, the Verilog is read.
STAGE_FILE = re.compile(r"^(\d)_(\d_)?\w+\.(v|def)$")
FIRST_STITCHED_STAGE = (3, 1)


def fail(message):
    sys.exit(f"scan shift: {message}")


# CHAIN FILES
def read_chains(path):
    if not os.path.isfile(path):
        fail(f"no chain file {path}")
    chains = []
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^chain (\d+) clock (\S+) length (\d+) output (\w+)$", line)
            if match:
                index, clock, length, ending = match.groups()
                if int(index) != len(chains):
                    fail(f"{path}: chain {index} out of order")
                chains.append({"clock": clock, "length": int(length), "ending": ending, "flops": []})
            elif re.match(r"^\d+ \d \S+$", line):
                chains[-1]["flops"].append(line.split()[2].replace("\\", ""))
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {index} lists {len(chain['flops'])} flops, not {chain['length']}")
        if chain["ending"] not in ("buffer", "inverter"):
            fail(f"{path}: chain {index} ends in {chain['ending']}")
    return chains


def inversions(chain):
    # Every stage drives QN, and the cell at the chain's end adds one more for an inverter.
    return (chain["length"] + (chain["ending"] == "inverter")) % 2


# NETLISTS
def stage_key(name):
    match = STAGE_FILE.match(name)
    if not match:
        return None
    minor = int(match.group(2)[:-1]) if match.group(2) else 9
    return (int(match.group(1)), minor)


def latest_netlist(folder, chain_file):
    # Stages older than the chain file come from an earlier run and are passed over.
    chains_time = os.path.getmtime(chain_file)
    candidates = []
    for name in os.listdir(folder):
        key = stage_key(name)
        path = os.path.join(folder, name)
        if key is None or key < FIRST_STITCHED_STAGE or os.path.getmtime(path) < chains_time:
            continue
        candidates.append((key, name.endswith(".v"), path))
    if not candidates:
        fail(f"no stitched netlist in {folder} as new as {chain_file}")
    return max(candidates)[2]


def verilog_of(path, lefs, out_folder, name):
    if path.endswith(".v"):
        return path
    script = os.path.join(out_folder, f"{name}_from_def.tcl")
    netlist = os.path.join(out_folder, f"{name}.v")
    with open(script, "w") as stream:
        for lef in lefs:
            stream.write(f"read_lef {lef}\n")
        stream.write(f"read_def {path}\n")
        stream.write(f"write_verilog {netlist}\n")
    log = os.path.join(out_folder, f"{name}_from_def.log")
    with open(log, "w") as stream:
        status = subprocess.call(["openroad", "-no_init", "-no_splash", "-exit", script], stdout=stream,
                                 stderr=subprocess.STDOUT)
    if status != 0 or not os.path.isfile(netlist):
        fail(f"the netlist of {path} could not be written (see {log})")
    return netlist


def module_ports(netlist, module):
    with open(netlist) as stream:
        text = stream.read()
    start = re.search(rf"^module {module}\s*\(", text, re.M)
    if not start:
        fail(f"{netlist} has no module {module}")
    end = text.index("endmodule", start.end())
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 text[start.end():end], re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


# BENCH
BENCH = """\
// Scan shift through every chain of {module}, written by scripts/scan_shift.py.
`timescale 1ns/10ps
module scan_shift_tb;

  localparam real HALF_PERIOD = {half_period};
  localparam int PHASES = {phases};
  localparam int PHASE_CYCLES [PHASES] = '{{{phase_cycles}}};

  logic                shift_clock = 1'b0;
  logic [PHASES-1:0]   clock_enable = '0;
  logic [{msb}:0] scan_in = '0;
  wire  [{msb}:0] scan_out;
  logic [{msb}:0] sampled;
  integer              trace;

  always #(HALF_PERIOD) shift_clock = ~shift_clock;

  // Each clock port pulses only in its own phase.
{clock_wires}

  {module} dut (
{connections}
  );

  // SHIFT
  // Each cycle the scan outputs are sampled while the clock is low, and new random scan inputs are
  // set for the next rising edge. A line of the trace holds the phase and both values.
  initial begin
    trace = $fopen("{trace}", "w");
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int cycle = 0; cycle < PHASE_CYCLES[phase]; cycle++) begin
        if (phase > 0 || cycle > 0)
          @(negedge shift_clock);
        clock_enable = 1 << phase;
        sampled = scan_out;
        scan_in = $urandom;
        $fwrite(trace, "%0d %b %b\\n", phase, sampled, scan_in);
      end
    end
    $fclose(trace);
    $display("scan shift: %0d phases done", PHASES);
    $finish;
  end

endmodule
"""


def bench_text(module, ports, clocks, phase_cycles, held_high, trace, period_ns):
    lines = []
    msb = ports["scan_in"][1] - 1
    for clock in clocks:
        if clock not in ports:
            fail(f"{module} has no clock port {clock}")
    for name, (direction, width) in ports.items():
        if name in ("scan_in", "scan_out"):
            value = name
        elif direction == "output":
            value = ""
        elif name in clocks:
            value = f"clock_{name}"
        elif name in held_high or name == "scan_en":
            value = "1'b1"
        else:
            value = f"{width}'d0"
        lines.append(f"    .{name} ({value})")
    clock_wires = "\n".join(f"  wire clock_{clock} = shift_clock & clock_enable[{phase}];"
                             for phase, clock in enumerate(clocks))
    return BENCH.format(module=module, half_period=period_ns / 2, phases=len(clocks),
                        phase_cycles=", ".join(str(cycles) for cycles in phase_cycles), msb=msb,
                        clock_wires=clock_wires, connections=",\n".join(lines), trace=trace)


def prepare(args):
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    for stale in ("trace.txt", "sim.time", "sim.log", "failed_chains.txt"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))

    # chains of this level, followed at the top by the chain of the same number in each partition
    chains = read_chains(os.path.join(args.level_dir, "scan_chains.txt"))
    netlist = args.netlist or latest_netlist(args.level_dir, os.path.join(args.level_dir, "scan_chains.txt"))
    sources = [verilog_of(netlist, args.lef, out, "netlist")]
    level = {"module": args.module, "netlist": netlist, "chains": []}
    partition_chains = []
    if args.partition_dir:
        partition_file = os.path.join(args.partition_dir, "scan_chains.txt")
        partition_chains = read_chains(partition_file)
        partition_netlist = args.partition_netlist or latest_netlist(args.partition_dir, partition_file)
        sources.append(verilog_of(partition_netlist, args.lef, out, "partition"))
        level["partition_netlist"] = partition_netlist
    for index, chain in enumerate(chains):
        record = {"clock": chain["clock"], "length": chain["length"], "inverted": inversions(chain),
                  "own_length": chain["length"]}
        if index < len(partition_chains):
            inner = partition_chains[index]
            record["length"] += args.partitions * inner["length"]
            record["inverted"] = (record["inverted"] + args.partitions * inversions(inner)) % 2
        level["chains"].append(record)

    ports = module_ports(sources[0], args.module)
    scan_in = ports.get("scan_in")
    if not scan_in or scan_in[1] != len(chains) or ports.get("scan_out") != ("output", len(chains)):
        fail(f"{args.module} has no scan ports for {len(chains)} chains")
    models = threshold_models(args.kit_model, sources, out)

    # one shift phase a clock, each as long as its longest chain and the margin
    clocks = list(dict.fromkeys(chain["clock"] for chain in chains))
    level["phases"] = []
    for clock in clocks:
        longest = max(chain["length"] for chain in level["chains"] if chain["clock"] == clock)
        level["phases"].append({"clock": clock, "cycles": args.margin + longest})
    bench = os.path.join(out, "scan_shift_tb.sv")
    with open(bench, "w") as stream:
        stream.write(bench_text(args.module, ports, clocks, [phase["cycles"] for phase in level["phases"]],
                                set(args.high), os.path.join(out, "trace.txt"), args.period_ns))
    with open(os.path.join(out, "files.f"), "w") as stream:
        for path in args.kit_model + models + args.model + sources + [bench]:
            stream.write(os.path.abspath(path) + "\n")
    with open(os.path.join(out, "level.json"), "w") as stream:
        json.dump(level, stream, indent=1)
    phases = ", ".join(f"{phase['cycles']} cycles on {phase['clock']}" for phase in level["phases"])
    print(f"scan shift: {args.module} from {netlist}, {len(chains)} chains, {phases}")


# CHECK
def measured_delay(inputs, outputs, limit):
    # The first delay and polarity under which every later output matches an earlier input.
    count = len(outputs)
    for delay in range(0, count - limit):
        for polarity in "01":
            if all(outputs[cycle] in "01" and (outputs[cycle] != inputs[cycle - delay]) == (polarity == "1")
                   for cycle in range(delay, count)):
                return delay, int(polarity)
    return None, None


def check(args):
    out = os.path.abspath(args.out)
    with open(os.path.join(out, "level.json")) as stream:
        level = json.load(stream)
    trace = os.path.join(out, "trace.txt")
    if not os.path.isfile(trace):
        fail(f"the simulation left no trace in {trace}")
    rows = [line.split() for line in open(trace) if line.strip()]
    phases = [[row[1:] for row in rows if row[0] == str(phase)] for phase in range(len(level["phases"]))]
    for phase, phase_rows in zip(level["phases"], phases):
        if len(phase_rows) != phase["cycles"]:
            fail(f"the trace holds {len(phase_rows)} cycles on {phase['clock']}, not {phase['cycles']}")
    seconds = None
    if os.path.isfile(os.path.join(out, "sim.time")):
        seconds = float(open(os.path.join(out, "sim.time")).read().split()[-1])

    failed = []
    print(f"{'chain':>5} {'clock':>8} {'own':>5} {'length':>7} {'inverted':>8} {'measured':>9} {'cycles':>6}  result")
    for index, chain in enumerate(level["chains"]):
        column = len(level["chains"]) - 1 - index
        own_phase = [phase["clock"] for phase in level["phases"]].index(chain["clock"])
        outputs = "".join(row[0][column] for row in phases[own_phase])
        inputs = "".join(row[1][column] for row in phases[own_phase])
        length = chain["length"]
        checked = len(outputs) - length
        result = "pass"
        if checked < args.min_checked:
            result = f"FAIL only {checked} cycles after the chain is full"
        else:
            for cycle in range(length, len(outputs)):
                expected = inputs[cycle - length]
                if chain["inverted"]:
                    expected = "1" if expected == "0" else "0"
                if outputs[cycle] != expected:
                    result = f"FAIL at cycle {cycle}: scan_out {outputs[cycle]}, expected {expected}"
                    break

        # The cell at each scan output makes every chain pass its data uninverted.
        if chain["inverted"] and result == "pass":
            result = "FAIL the chain file gives a chain that inverts"

        # While another clock shifts, this chain's output stays as it was.
        for phase, phase_rows in enumerate(phases):
            held = {row[0][column] for row in phase_rows}
            if phase != own_phase and len(held) > 1 and result == "pass":
                result = f"FAIL scan_out moves while only {level['phases'][phase]['clock']} pulses"

        delay, polarity = measured_delay(inputs, outputs, args.min_checked)
        found = "none" if delay is None else f"{delay}{'i' if polarity else ''}"
        print(f"{index:>5} {chain['clock']:>8} {chain['own_length']:>5} {length:>7} {chain['inverted']:>8} {found:>9} "
              f"{checked:>6}  {result}")
        if result != "pass":
            failed.append(index)
    time_text = f" in {seconds:.1f} s" if seconds is not None else ""
    with open(os.path.join(out, "failed_chains.txt"), "w") as stream:
        stream.write(" ".join(str(index) for index in failed) or "none")
        stream.write("\n")
    verdict = "FAIL" if failed else "PASS"
    print(f"SCAN SHIFT {verdict} {level['module']}: {len(level['chains']) - len(failed)} of {len(level['chains'])} "
          f"chains pass{time_text} ({level['netlist']})")
    if failed:
        sys.exit(1)


def write_netlist(args):
    chain_file = os.path.join(args.level_dir, "scan_chains.txt")
    read_chains(chain_file)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    source = latest_netlist(args.level_dir, chain_file)
    netlist = verilog_of(source, args.lef, out, "netlist")
    if netlist == source:
        with open(source) as stream, open(os.path.join(out, "netlist.v"), "w") as copy:
            copy.write(stream.read())
    print(f"scan shift: {os.path.join(out, 'netlist.v')} from {source}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--module", required=True)
    setup.add_argument("--level-dir", required=True)
    setup.add_argument("--netlist", help="in place of the level's latest netlist")
    setup.add_argument("--partition-dir")
    setup.add_argument("--partition-netlist")
    setup.add_argument("--partitions", type=int, default=4)
    setup.add_argument("--lef", action="append", default=[])
    setup.add_argument("--kit-model", action="append", default=[])
    setup.add_argument("--model", action="append", default=[])
    setup.add_argument("--high", action="append", default=[], help="input held at 1, such as a reset")
    setup.add_argument("--margin", type=int, default=100)
    setup.add_argument("--period-ns", type=float, default=10.0)
    setup.add_argument("--out", required=True)
    level_netlist = commands.add_parser("netlist", help="the level's latest stitched netlist as Verilog")
    level_netlist.add_argument("--level-dir", required=True)
    level_netlist.add_argument("--lef", action="append", default=[])
    level_netlist.add_argument("--out", required=True)
    verdict = commands.add_parser("check")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--min-checked", type=int, default=64)
    args = parser.parse_args()
    started = time.time()
    if args.command == "prepare":
        prepare(args)
        print(f"scan shift: prepared in {time.time() - started:.1f} s")
    elif args.command == "netlist":
        write_netlist(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
