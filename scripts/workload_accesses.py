import argparse
import collections
import json
import math
import os
import re
import sys

# PROGRAM RECORDS
# As the case generator writes them and the testbench reads them.
KIND_END = 0
KIND_WRITE = 1
KIND_LOOKUP = 2
KIND_MODE = 5
IDLE_BIT = 150
RECORD_DIGITS = 40

# TESTBENCH TIMING, ps
# The clock phases, margins and waits of the testbench's workload run.
RING_PERIOD = 5000
RING_PHASE = 1370
START_CYCLES = 20  # at least: at power-up the bench holds both resets for ten ring cycles
FINAL_CYCLES = 50
FREE_MARGIN = 80000
CLEAR_EDGES = 9
SYNC_LATEST = 3 * RING_PERIOD
SYNC_EARLIEST = RING_PERIOD
WRITE_DONE_CYCLES = 32
LATENCY = 37

# DESIGN TIMING
# From the RTL: req_ready rises six core edges after the reset pin is released. The ring node raises the
# write request at the ring edge of a frame's fifth word, and the slot comes four core edges after the
# first core edge that samples it (two synchronizer stages, the take, and the slot request).
READY_AFTER_RELEASE = 6
SLOT_AFTER_SAMPLE = 4

SRAMS = [f"level{k}" for k in range(1, 8)] + ["leaf0", "leaf1"]
TARGET_SRAMS = {k: f"level{k}" for k in range(1, 8)}
TARGET_SRAMS.update({8: "leaf0", 9: "leaf1"})
WRITE_FRAME_WORDS = 5


def fail(message):
    sys.exit(f"workload_accesses: {message}")


def read_program(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    records = []
    for number, line in enumerate(lines, 1):
        text = line.split("//")[0].strip()
        if not text:
            continue
        if not re.fullmatch(f"[0-9a-fA-F]{{{RECORD_DIGITS}}}", text):
            fail(f"{path} line {number} is not a {RECORD_DIGITS}-digit record")
        records.append(int(text, 16))
    if not records or records[0] >> 156 != KIND_MODE:
        fail(f"{path} does not begin with a mode record")
    kinds = [word >> 156 for word in records]
    if KIND_END not in kinds:
        fail(f"{path} has no end record")
    for index, kind in enumerate(kinds[1:kinds.index(KIND_END)], 1):
        if kind not in (KIND_WRITE, KIND_LOOKUP):
            fail(f"{path} record {index} is of kind {kind}: the workload run holds only writes and lookups")
    return records


def decode_request(model, word):
    return model.Request(tag=word >> 88 & 0xFFFF, addr=word >> 56 & model.MASK32, proto=word >> 48 & 0xFF,
                         sport=word >> 32 & 0xFFFF, dport=word >> 16 & 0xFFFF, dir=word >> 15 & 1,
                         id=word & 0x7FFF)


def decode_write(model, word):
    return model.Write(partition=word >> 140 & 3, target=word >> 136 & 0xF, address=word >> 128 & 0xFF,
                       data=word & model.MASK128)


# LOOKUP ACCOUNTING
# A level's SRAM is read when the walk reads its node, and both leaf halves when the walk ends on a
# leaf without a parity error, as the partition enables them.
def counting_tables(model):
    class CountingTables(model.Tables):
        def __init__(self):
            super().__init__()
            self.reads = []

        def read_node(self, partition, level, address):
            self.reads.append(f"level{level}")
            return super().read_node(partition, level, address)

    return CountingTables()


class Counts:
    def __init__(self, model):
        self.lookups = collections.Counter()
        self.reads = collections.defaultdict(collections.Counter)
        self.writes = collections.defaultdict(collections.Counter)
        self.model = model

    def lookup(self, tables, request, edge):
        partition = tables.dispatch(request)
        tables.reads = []
        try:
            outcome, _ = tables.walk(partition, request.key)
        except self.model.UnwrittenEntry as error:
            fail(f"the lookup taken at core edge {edge} walks into an entry never written ({error})")
        if outcome == "leaf":
            tables.reads += ["leaf0", "leaf1"] if tables.rules_per_leaf > 2 else ["leaf0"]
        self.lookups[partition] += 1
        for sram in tables.reads:
            self.reads[partition][sram] += 1

    def write(self, write):
        sram = TARGET_SRAMS.get(write.target)
        if sram == "leaf1" and self.model.RULES_PER_LEAF <= 2:
            sram = None
        if sram:
            self.writes[write.partition][sram] += 1


# TESTBENCH REPLAY
# The sequencer is a generator that waits as the testbench's does: for the next falling edge of either
# clock, where it runs before that edge's cycle task, or for a condition, tested after each task.
CORE_EDGE = "core"
RING_EDGE = "ring"
UNTIL = "until"


class Replay:
    def __init__(self, model, records, period):
        self.model = model
        self.records = records
        self.period = period
        self.repeat = bool(records[0] & 1)
        self.tables = counting_tables(model)
        self.counts = Counts(model)

        # core side
        self.now = 0
        self.core_edge = 0
        self.reset_hold = True
        self.release_edge = None
        self.ready_edge = None
        self.reset_active = True
        self.ready_rise_time = None
        self.report_fall_max = None
        self.ring_ack_from = -10**12  # the ring side acknowledges no report before its reset ends
        self.slot_edges = []
        self.slot_due = []  # (edge, write)
        self.last_slot_time = -10**12
        self.outstanding = collections.deque()

        # request source
        self.source_group = False
        self.held_valid = False
        self.held_request = None
        self.held_from_file = False
        self.group = (0, -1)
        self.group_index = 0
        self.group_issued = 0
        self.next_group = None

        # ring side
        self.ring_edge = 0
        self.ring_pin = False
        self.ring_release_edge = None
        self.queue = collections.deque()  # (start, taken write or None)
        self.frame_open = False
        self.frame_index = 0
        self.frame_write = None
        self.header_seen = False
        self.taken_count = 0
        self.pending = []  # (handover time, write)
        self.finish_time = None

    # CLOCK EDGES
    def core_fall(self, edge):
        return edge * self.period - self.period // 2

    def ring_fall(self, edge):
        return RING_PHASE + edge * RING_PERIOD - RING_PERIOD // 2

    def run(self):
        sequencer = self.sequencer()
        wait = next(sequencer)
        while self.finish_time is None:
            core_time = self.core_fall(self.core_edge + 1)
            ring_time = self.ring_fall(self.ring_edge + 1)
            kind = CORE_EDGE if core_time < ring_time else RING_EDGE
            self.now = min(core_time, ring_time)
            if wait[0] == kind:
                wait = self.resume(sequencer)
            if kind == CORE_EDGE:
                self.core_cycle(self.core_edge + 1)
                self.core_edge += 1
            else:
                self.ring_cycle(self.ring_edge + 1)
                self.ring_edge += 1
            while self.finish_time is None and wait[0] == UNTIL and wait[1]():
                wait = self.resume(sequencer)
            if self.core_edge > 10**7:
                fail("the replay did not end")
        return self

    def resume(self, sequencer):
        try:
            return next(sequencer)
        except StopIteration:
            self.finish_time = self.now
            return (None,)

    # CORE CYCLE
    def core_cycle(self, edge):
        if self.reset_hold:
            self.release_edge = None
        elif self.release_edge is None:
            self.release_edge = edge
            self.ready_edge = edge + READY_AFTER_RELEASE
        while self.outstanding and self.outstanding[0] <= edge:
            self.outstanding.popleft()

        ready = self.ready_edge is not None and edge >= self.ready_edge
        if self.reset_active:
            if ready:
                self.reset_active = False
                self.ready_rise_time = edge * self.period
                ack_max = max(self.report_rise_max(), self.ring_ack_from) + SYNC_LATEST + RING_PERIOD + 3 * self.period
                self.report_fall_max = max(ack_max, self.ready_rise_time) + (CLEAR_EDGES + 2) * self.period
        elif self.slot_due and self.slot_due[0][0] < edge:
            fail(f"the slot due at core edge {self.slot_due[0][0]} was missed")
        elif self.slot_due and self.slot_due[0][0] == edge:
            ready = False
            _, write = self.slot_due.pop(0)
            self.pending.pop(0)
            self.tables.write(write)
            self.counts.write(write)
            self.slot_edges.append((edge, write.target))
            self.last_slot_time = edge * self.period
            self.switch_group()

        if not self.held_valid:
            self.draw_request()
        accepted = self.held_request is not None and ready
        if accepted:
            if self.source_group and self.held_from_file:
                self.group_issued += 1
            self.counts.lookup(self.tables, self.held_request, edge)
            self.outstanding.append(edge + LATENCY)
        if accepted or self.held_request is None:
            self.held_valid = False

    def switch_group(self):
        if not self.source_group:
            return
        self.group = self.next_group or (0, -1)
        self.next_group = None
        self.group_index = self.group[0]
        self.group_issued = 0

    def draw_request(self):
        self.held_from_file = False
        self.held_request = None
        first, last = self.group
        if self.source_group and last >= first and (self.repeat or self.group_index <= last):
            word = self.records[self.group_index]
            if word >> IDLE_BIT & 1:
                self.group_issued += 1
            else:
                self.held_request = decode_request(self.model, word)
                self.held_from_file = True
            self.group_index += 1
            if self.repeat and self.group_index > last:
                self.group_index = first
        self.held_valid = True

    # RING CYCLE
    def ring_cycle(self, edge):
        if self.ring_release_edge is None and self.ring_pin:
            self.ring_release_edge = edge
            # A reset report still open when the ring side leaves reset waits for its acknowledge again.
            release_time = RING_PHASE + edge * RING_PERIOD
            self.ring_ack_from = release_time
            if self.report_fall_max is not None:
                fall = release_time + 2 * RING_PERIOD + SYNC_LATEST + (CLEAR_EDGES + 5) * self.period
                self.report_fall_max = max(self.report_fall_max, fall)
        if self.header_seen:
            self.taken_count += 1
            self.header_seen = False
        if not self.queue:
            self.frame_open = False
            return
        start, write = self.queue.popleft()
        if start:
            self.frame_open = True
            self.frame_index = 1
            self.frame_write = write
            self.header_seen = write is not None
            return
        self.frame_index += 1
        if self.frame_index == WRITE_FRAME_WORDS:
            self.frame_open = False
            if self.frame_write is not None:
                request_time = RING_PHASE + edge * RING_PERIOD
                sample = request_time // self.period + 1
                self.pending.append((request_time, self.frame_write))
                self.slot_due.append((sample + SLOT_AFTER_SAMPLE, self.frame_write))

    def push_frame(self, write):
        self.queue.append((True, write))
        self.queue.extend((False, None) for _ in range(WRITE_FRAME_WORDS - 1))

    # WHAT THE TESTBENCH SEES FROM THE RING SIDE
    def busy_seen(self, now):
        if any(time < now for time, _ in self.pending):
            return 1
        done = self.last_slot_time + WRITE_DONE_CYCLES * self.period
        if now - SYNC_EARLIEST < done:
            return 1
        return 2 if now < done + FREE_MARGIN else 0

    # The core's reset report rises by edge e + 3 and ends CLEAR_EDGES edges after the core has left reset and
    # seen the ring side's acknowledge; its latest end is known once req_ready has risen, as in the bench.
    def report_rise_max(self):
        return self.period + 3 * self.period

    def in_reset_seen(self, now):
        reset_time = self.period
        if now - SYNC_EARLIEST < reset_time + 2 * self.period:
            return 0
        if self.report_fall_max is not None and now > self.report_fall_max + SYNC_LATEST + 2 * self.period:
            return 0
        return 1

    def ring_quiet(self, now):
        return (not self.queue and not self.pending and self.busy_seen(now) == 0 and self.in_reset_seen(now) == 0
                and self.ring_release_edge is not None and self.ring_edge >= self.ring_release_edge + 4
                and not self.frame_open and not self.reset_active)

    # SEQUENCER
    def sequencer(self):
        for _ in range(max(START_CYCLES, math.ceil(10 * RING_PERIOD / self.period))):
            yield (CORE_EDGE,)
        self.reset_hold = False
        self.ring_pin = True
        yield (UNTIL, lambda: not self.reset_active)
        yield from self.wait_ring_quiet()

        yield from self.play_program()
        self.source_group = False
        yield from self.wait_ring_quiet()
        for _ in range(FINAL_CYCLES):
            yield (CORE_EDGE,)

    def wait_ring_quiet(self):
        while True:
            yield (RING_EDGE,)
            if self.ring_quiet(self.now + RING_PERIOD // 2):
                return

    def group_end(self, first):
        last = first
        while self.records[last] >> 156 == KIND_LOOKUP:
            last += 1
        return last - 1

    def play_program(self):
        index = 1
        while self.records[index] >> 156 != KIND_END:
            if self.records[index] >> 156 == KIND_LOOKUP:
                last = self.group_end(index)
                if not (self.source_group and self.group == (index, last)):
                    self.group = (index, last)
                    self.group_index = index
                    self.group_issued = 0
                    self.source_group = True
                    self.held_valid = self.held_valid and self.held_request is not None
                while self.group_issued < last - index + 1:
                    yield (CORE_EDGE,)
                index = last + 1
                continue

            # A frame for another node goes ahead of every write in the workload run.
            write = decode_write(self.model, self.records[index])
            self.push_frame(None)
            self.next_group = None
            if self.records[index + 1] >> 156 == KIND_LOOKUP:
                self.next_group = (index + 1, self.group_end(index + 1))
            yield from self.wait_ring_quiet()
            taken_before = self.taken_count
            slots_before = len(self.slot_edges)
            self.push_frame(write)
            while self.taken_count <= taken_before:
                yield (RING_EDGE,)
            while len(self.slot_edges) == slots_before:
                yield (CORE_EDGE,)
            index += 1

        self.source_group = False
        self.held_valid = self.held_valid and self.held_request is not None
        while self.outstanding or self.pending:
            yield (CORE_EDGE,)


# BENCH LOG
# The testbench's verbose run prints every slot edge and the run's totals, which the replay must give.
def check_bench_log(path, replay):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"{path}: {error}")
    slots = [(int(edge), int(target)) for edge, target in re.findall(r"slot at edge (\d+), target (\d+)", text)]
    totals = re.search(r"run workload: (\d+) responses .*?, (\d+) writes performed", text)
    ready = re.search(r"req_ready up at edge (\d+)", text)
    if not totals or not slots or not ready or "BENCH PASS" not in text:
        fail(f"{path} is not the log of a passing verbose workload run")
    misses = []
    if int(ready.group(1)) != replay.ready_edge:
        misses.append(f"req_ready up at edge {ready.group(1)}, replay {replay.ready_edge}")
    if slots != replay.slot_edges:
        pairs = zip(slots + [None] * len(replay.slot_edges), replay.slot_edges + [None] * len(slots))
        first = next(index for index, (log, own) in enumerate(pairs) if log != own)
        misses.append(f"{len(slots)} slots in the log, {len(replay.slot_edges)} in the replay, first difference at "
                      f"slot {first + 1}")
    lookups = sum(replay.counts.lookups.values())
    if int(totals.group(1)) != lookups:
        misses.append(f"{totals.group(1)} responses in the log, {lookups} lookups in the replay")
    if misses:
        fail(f"the replay differs from {path}: " + "; ".join(misses))
    return len(slots), lookups


# OUTPUT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder with model/sgc_model.py and tests/cases")
    parser.add_argument("--program", help="program file, by default the workload run's in the source folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--core-period-ns", type=float, default=0.888,
                        help="the core clock of the run, as the simulator rounds it")
    parser.add_argument("--report", help="a level's sign-off report.json, for workload_ns and the energy")
    parser.add_argument("--bench-log", help="log of the testbench's verbose workload run, which the replay must match")
    parser.add_argument("--partition", type=int, default=0)
    parser.add_argument("--edge-energy-pj", type=float, default=1.345, help="SRAM Liberty energy per clock edge")
    args = parser.parse_args()

    model_dir = os.path.join(args.source, "model")
    if not os.path.isfile(os.path.join(model_dir, "sgc_model.py")):
        fail(f"no model in {model_dir}")
    sys.path.insert(0, model_dir)
    import sgc_model as model

    program = args.program or os.path.join(args.source, "tests", "cases", "workload.hex")
    records = read_program(program)
    replay = Replay(model, records, round(args.core_period_ns * 1000)).run()
    counts = replay.counts
    cycles = replay.finish_time // replay.period
    run_ns = replay.finish_time / 1000
    checked = check_bench_log(args.bench_log, replay) if args.bench_log else None

    figures = {}
    if args.report:
        try:
            with open(args.report) as stream:
                figures = json.load(stream)["figures"]
            workload_ns = float(figures["workload_ns"])
            float(figures["workload_energy_nj"])
            float(figures["power_mw"])
        except (OSError, ValueError, KeyError) as error:
            fail(f"{args.report}: no workload figures ({error})")
    else:
        workload_ns = run_ns

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "lookups.tsv"), "w") as stream:
        stream.write("partition\tlookups\n")
        for partition in range(model.PARTITIONS):
            stream.write(f"{partition}\t{counts.lookups[partition]}\n")
    ungated_mw = 2 * args.edge_energy_pj * cycles / workload_ns
    gated = {}
    with open(os.path.join(args.out, "accesses.tsv"), "w") as stream:
        stream.write("partition\tsram\treads\twrites\taccesses\tper_cycle\tgated_mw\n")
        for partition in range(model.PARTITIONS):
            for sram in SRAMS:
                reads = counts.reads[partition][sram]
                writes = counts.writes[partition][sram]
                power = 2 * args.edge_energy_pj * (reads + writes) / workload_ns
                gated[partition, sram] = power
                stream.write(f"{partition}\t{sram}\t{reads}\t{writes}\t{reads + writes}\t"
                             f"{(reads + writes) / cycles:.4f}\t{power:.4f}\n")

    # SUMMARY
    part = args.partition
    lines = [
        f"program: {program}, {len(records)} records, repeat {int(replay.repeat)}",
        f"run: {cycles} core edges, {run_ns:.3f} ns replayed"
        + (f", {workload_ns:.3f} ns in the report" if args.report else ""),
        f"writes performed: {len(replay.slot_edges)}, lookups: {sum(counts.lookups.values())}",
    ]
    if checked:
        lines.append(f"bench log: {checked[0]} slot edges and {checked[1]} responses equal to the replay's")
    lines += [
        "",
        f"partition {part}: {counts.lookups[part]} lookups",
        f"{'sram':8}{'reads':>8}{'writes':>8}{'per cycle':>11}{'gated mW':>10}{'ungated mW':>12}",
    ]
    for sram in SRAMS:
        reads = counts.reads[part][sram]
        writes = counts.writes[part][sram]
        lines.append(f"{sram:8}{reads:8}{writes:8}{(reads + writes) / cycles:11.4f}{gated[part, sram]:10.3f}"
                     f"{ungated_mw:12.3f}")
    saving = sum(ungated_mw - gated[part, sram] for sram in SRAMS)
    lines.append(f"SRAM clock power: {len(SRAMS) * ungated_mw:.3f} mW ungated, "
                 f"{len(SRAMS) * ungated_mw - saving:.3f} mW gated, {saving:.3f} mW less")
    if args.report:
        energy = float(figures["workload_energy_nj"])
        after = float(figures["power_mw"]) - saving
        lines += [
            f"partition power: {float(figures['power_mw']):.3f} mW in the report, {after:.3f} mW with the SRAM "
            "clocks gated",
            f"energy per lookup: {energy / max(1, counts.lookups[part]) * 1000:.1f} pJ in the report, "
            f"{after * workload_ns / 1000 / max(1, counts.lookups[part]) * 1000:.1f} pJ with the SRAM clocks gated",
        ]
        lines.append("Only the SRAMs' clock edges change here. Sign-off's SRAM allowance, the SRAMs' leakage and pin "
                     "switching, and the clock gates and buffers in front of them are taken as they are.")
    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
