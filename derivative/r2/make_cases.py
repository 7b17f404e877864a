#!/usr/bin/env python3
import argparse
import importlib.util
import os
import random
import sys

PARTITION_PROTOCOL = {0: 6, 1: 17, 2: 1, 3: 47}


def load_generator(source):
    """The case generator of the patched copy, which imports the copy's model."""
    path = os.path.join(os.path.abspath(source), "tests", "cases", "make_cases.py")
    spec = importlib.util.spec_from_file_location("patched_make_cases", path)
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    return generator


# LEAF HALF 1
# With two rules per leaf, a write to leaf half 1 takes a slot and changes nothing. The half 1 words
# written here would change the lookups that follow if they landed in the only leaf SRAM: rules of
# higher priority that match every request, a rule with bad parity, two invalid rules, or the half 0
# rules swapped.

def half0_rules(rng, partition, action):
    low = rng.randrange(1, 60000)
    port_rule = m.Rule(wildcard=0, protocol=PARTITION_PROTOCOL[partition], port_low=low,
                       port_high=low + rng.randrange(1, 2000), port_select=rng.randrange(2),
                       action=action, priority=100)
    egress_rule = m.Rule(wildcard=1, protocol=rng.randrange(256), ingress=0, egress=1,
                         action=action + 1, priority=50)
    return [port_rule.encode(), egress_rule.encode()]


def half1_rules(kind, half0):
    if kind == "priority":
        return [m.Rule(action=14, priority=255).encode(), m.Rule(action=13, priority=254).encode()]
    if kind == "parity":
        return [m.Rule(action=12, priority=0).encode(flip_parity=True), m.Rule(valid=0).encode()]
    if kind == "invalid":
        return [0, 0]
    return [half0[1], half0[0]]


def leaf_requests(rng, key, length, partition, half0):
    """Four requests into a leaf: either direction, with the port rule's port inside and outside."""
    port_rule = m.Rule.decode(half0[0])
    requests = []
    for direction in (0, 1):
        for inside in (True, False):
            if inside:
                port = rng.randint(port_rule.port_low, port_rule.port_high)
            else:
                port = rng.choice([port_rule.port_low - 1, port_rule.port_high + 1])
            other = rng.randrange(65536)
            sport, dport = (other, port) if port_rule.port_select else (port, other)
            requests.append(cases.request_key(cases.key_in_prefix(rng, key, length),
                                              proto=PARTITION_PROTOCOL[partition], sport=sport, dport=dport,
                                              dir=direction))
    return requests


def leaf_half1(rng):
    program = cases.Program("leaf_half1", repeat=True)

    # The bench plays this program after a run's own, whose registers the reset clears.
    program.core_reset(2)

    # TABLES
    # Leaves at the root, at levels 2 and 4, at level 7 beside a level-7 child, and that child, in
    # every partition. Half 1 is held back until lookups run.
    kinds = ["priority", "parity", "invalid", "swap"]
    leaves = []  # partition, key, length, leaf address
    held_back = {}
    for partition in range(m.PARTITIONS):
        trie = cases.Trie(partition, level_start=[0] + [rng.randrange(256) for _ in range(7)],
                          leaf_start=rng.randrange(256))
        base = rng.randrange(65536) << 32 | rng.randrange(1 << 32)
        keys = []
        for number, length in enumerate((5, 17, 29, 47, 48)):
            key = cases.key_in_prefix(rng, base, length)
            if length == 47:
                key = base ^ 1
            half0 = half0_rules(rng, partition, 1 + 2 * number)
            trie.add(key, length, half0 + half1_rules(kinds[(partition + number) % len(kinds)], half0))
            keys.append((key, length, half0))
        held_back[partition] = []
        addresses = {}
        for write in trie.layout():
            if write.target == m.TARGET_LEAF_HALF1:
                held_back[partition].append(write)
                continue
            if write.target == m.TARGET_LEAF_HALF0:
                addresses[write.data] = write.address
            program.write(write.partition, write.target, write.address, write.data)
        for key, length, half0 in keys:
            leaves.append((partition, key, 48 if length == 47 else length, addresses[m.leaf_half(*half0)], half0))
        program.write(partition, m.TARGET_DEFAULT_ACTION, 0, 11 - partition)
        program.write(0, m.TARGET_RANGE, partition,
                      m.RangeEntry(1, 0, 65535, PARTITION_PROTOCOL[partition], 0, partition).encode())

    requests = []
    for partition, key, length, _, half0 in leaves:
        requests += leaf_requests(rng, key, length, partition, half0)

    def traffic():
        order = list(requests)
        rng.shuffle(order)
        for request in order:
            program.lookup(request)

    # HALF 1 WRITES UNDER TRAFFIC
    traffic()
    for partition in range(m.PARTITIONS):
        for write in held_back[partition]:
            program.write(write.partition, write.target, write.address, write.data)
            traffic()

    # HALF 0 STILL WRITTEN
    # A new half 0 in one leaf of each partition, then half 1 written over it again.
    for partition in range(m.PARTITIONS):
        _, key, length, address, _ = rng.choice([leaf for leaf in leaves if leaf[0] == partition])
        half0 = half0_rules(rng, partition, 11)
        program.write(partition, m.TARGET_LEAF_HALF0, address, m.leaf_half(*half0))
        requests += leaf_requests(rng, key, length, partition, half0)
        traffic()
        program.write(partition, m.TARGET_LEAF_HALF1, address, m.leaf_half(*half1_rules("priority", half0)))
        traffic()
    return program


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", required=True, help="patched copy with model/ and tests/cases/")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    global cases, m
    cases = load_generator(arguments.src)
    m = cases.m
    if m.RULES_PER_LEAF != 2:
        sys.exit(f"the model has {m.RULES_PER_LEAF} rules per leaf, and these programs need 2")

    generator = "derivative/r2/make_cases.py"
    for build in (leaf_half1,):
        rng = random.Random(f"{arguments.seed}-{build.__name__}")
        program = build(rng)
        path = program.save(arguments.out, generator)
        print(f"{path}: {len(program.records())} records")


if __name__ == "__main__":
    main()
