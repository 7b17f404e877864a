import argparse
import re
import sys

# SRAM INSTANCES
# Names as the table gives them and the instance under the partition that each one is.
LEVELS = 7
HALVES = 2
INSTANCE = re.compile(r"(?:^|\.)dut\.u_part(\d)\.(?:u_level(\d)\.u_table|u_leaf_store\.g_half\[(\d)\]\.u_sram)\.u_ram$")
COUNT_LINE = re.compile(r"SRAM_ACCESSES (\S+) (\d+)")
BENCH_PASS = "BENCH PASS"


def fail(message):
    sys.exit(f"access_counts: {message}")


def instance_name(partition, sram):
    if sram.startswith("level"):
        return f"dut.u_part{partition}.u_{sram}.u_table.u_ram"
    return f"dut.u_part{partition}.u_leaf_store.g_half[{sram[4:]}].u_sram.u_ram"


def read_table(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    if not {"partition", "sram", "accesses"} <= set(header):
        fail(f"{path} has no partition, sram and accesses columns")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = dict(zip(header, line.split("\t")))
        try:
            key = (int(fields["partition"]), fields["sram"])
            accesses = int(fields["accesses"])
        except (KeyError, ValueError):
            fail(f"{path} line {number} is not a row of the table: {line!r}")
        if not re.fullmatch(rf"level[1-{LEVELS}]|leaf[0-{HALVES - 1}]", key[1]):
            fail(f"{path} line {number} names no SRAM of a partition: {key[1]!r}")
        if key in table:
            fail(f"{path} line {number} repeats partition {key[0]} {key[1]}")
        table[key] = accesses
    if not table:
        fail(f"{path} has no rows")
    return table


# BENCH LOG
# The run must pass, and after BENCH PASS only the copy's count lines may follow, besides a simulator's
# closing report, whose lines begin with "- ".
def read_log(path):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    if BENCH_PASS not in lines:
        fail(f"{path} has no {BENCH_PASS} line")
    counts = {}
    after_pass = False
    for number, line in enumerate(lines, 1):
        if line == BENCH_PASS:
            after_pass = True
            continue
        if "SRAM_ACCESSES" not in line:
            if after_pass and not line.startswith("- "):
                fail(f"{path} line {number} follows {BENCH_PASS} and is no count: {line!r}")
            continue
        match = COUNT_LINE.fullmatch(line)
        instance = match and INSTANCE.search(match.group(1))
        if not instance:
            fail(f"{path} line {number} is not a count of a partition's SRAM: {line!r}")
        partition, level, half = instance.groups()
        key = (int(partition), f"level{level}" if level else f"leaf{half}")
        if key in counts:
            fail(f"{path} line {number} counts {instance_name(*key)} a second time")
        counts[key] = int(match.group(2))
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the bench's workload run with +sram_access_counts")
    parser.add_argument("--accesses", required=True, help="accesses.tsv of the workload's SRAM accesses")
    args = parser.parse_args()

    table = read_table(args.accesses)
    counts = read_log(args.log)

    misses = []
    for key in sorted(table):
        name = instance_name(*key)
        if key not in counts:
            misses.append(f"{name}: no SRAM_ACCESSES line in {args.log}, {table[key]} accesses in the table")
        elif counts[key] != table[key]:
            misses.append(f"{name}: {counts[key]} clock rises with ce_in high in the run, {table[key]} accesses "
                          "in the table")
    for key in sorted(set(counts) - set(table)):
        misses.append(f"{instance_name(*key)}: {counts[key]} clock rises with ce_in high in the run, not in the "
                      "table")

    if misses:
        for line in misses:
            print(f"access_counts: {line}")
        fail(f"{len(misses)} of {len(set(table) | set(counts))} SRAMs differ")
    print(f"access_counts: {len(table)} SRAMs, every count equal to its accesses in the table "
          f"({sum(table.values())} in all)")


if __name__ == "__main__":
    main()
