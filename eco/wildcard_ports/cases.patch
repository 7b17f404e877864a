Release 1.1 cases: the program wildcard_ports, and the release 1.0 programs made again with the
release 1.1 model.

The 1.0 generators are unchanged. A rule with the protocol wildcard set now matches whatever the
request's ports are (Feltre-SGC interface, section Rule match), so some expectations of the 1.0 programs
change. In every changed expectation the response now names a valid wildcard rule, with its direction bit
set, whose port fields exclude the request's selected port. Release 1.0 compared those fields, so the
rule did not match and another rule or the default action gave the response. Line numbers below are those
of the regenerated case files, whose lookups are the same as in release 1.0 (the expectation after the
next write is the one used when the write lands before the lookup).

- edges: the rule-field lookups at leaf 10 of partition 3. Rules 1 and 3 of the first word and rule 0
  of the second have the wildcard set (the rule default), so their port bounds are no longer compared
  and only rule 0 of the first word still tests a port range there. The program wildcard_ports tests the
  port bounds of rules without the wildcard in every rule slot.
- counts: the priority ties. The four rules of each word have the wildcard set, so all four match every
  port. Words with equal priorities now give rule 0, the word with priorities 0, 1, 254 and 255 gives rule
  3. The program wildcard_ports tests ties between a wildcard rule and a port rule in every pair of rule
  slots, and adjacent priorities.
- base, back_to_back, core_reset: random rules, of which about 30% have the wildcard set.
- parity, write_order: no change, since their matching rules have full port ranges.
- workload: its traffic draws up to eight requests for a lookup until the model reports a match, so the
  1.1 model changes the requests themselves from line 748 on. The first changed expectation is at line
  728. Of its 3912 lookups, 785 have a 1.1 expectation that differs from the 1.0 rule on the same
  tables, each naming a wildcard rule outside its port fields. The run's latency and stall figures are
  judged as in 1.0.

edges.hex: 38 expectations, and 36 expectations after the next write
  partition 3, leaf 10, rule 1, destination ports 1020 to 1030
    lines 267-268 273-274 291-292 297-300 305-308 313-316 321-324 329-332 337-340 345-346
    after the next write, lines 221-224
  partition 3, leaf 10, rule 3, source port 65535
    after the next write, lines 267 269 271 273 275 277 279 281 283 285 287 289 291 293 295 297 307 309 311 313 315 317 319 321 323 325 327 329 331 333 335 337
  partition 3, leaf 10, rule 0, source port 0
    lines 353-358
counts.hex: 72 expectations, and 76 expectations after the next write
  partition 0, leaf 120, rule 0, source ports 0 to 20
    lines 1893-1898
    after the next write, lines 1852 1893-1898
  partition 0, leaf 121, rule 0, source ports 0 to 20
    lines 1903-1908
    after the next write, lines 1903-1908
  partition 0, leaf 122, rule 3, source ports 50 to 70
    lines 1911-1915 1918
    after the next write, lines 1911-1915 1918
  partition 1, leaf 108, rule 0, source ports 0 to 20
    lines 3823-3828
    after the next write, lines 3782 3823-3828
  partition 1, leaf 109, rule 0, source ports 0 to 20
    lines 3833-3838
    after the next write, lines 3833-3838
  partition 1, leaf 110, rule 3, source ports 50 to 70
    lines 3841-3845 3848
    after the next write, lines 3841-3845 3848
  partition 2, leaf 110, rule 0, source ports 0 to 20
    lines 5735-5740
    after the next write, lines 5694 5735-5740
  partition 2, leaf 111, rule 0, source ports 0 to 20
    lines 5745-5750
    after the next write, lines 5745-5750
  partition 2, leaf 112, rule 3, source ports 50 to 70
    lines 5753-5757 5760
    after the next write, lines 5753-5757 5760
  partition 3, leaf 110, rule 0, source ports 0 to 20
    lines 7657-7662
    after the next write, lines 7616 7657-7662
  partition 3, leaf 111, rule 0, source ports 0 to 20
    lines 7667-7672
    after the next write, lines 7667-7672
  partition 3, leaf 112, rule 3, source ports 50 to 70
    lines 7675-7679 7682
    after the next write, lines 7675-7679 7682
base.hex: 13 expectations, and 13 expectations after the next write
  partition 0, leaf 157, rule 2, destination ports 1024 to 2300
    lines 46 74
    after the next write, lines 46 74
  partition 0, leaf 158, rule 3, destination ports 0 to 10
    lines 47 55 60 63 70
    after the next write, lines 47 55 60 63 70
  partition 2, leaf 106, rule 1, destination ports 40344 to 40397
    lines 50 67 73
    after the next write, lines 50 67 73
  partition 2, leaf 107, rule 2, destination port 54911
    lines 51 54
    after the next write, lines 51 54
  partition 1, leaf 82, rule 0, source ports 48122 to 48132
    lines 64
    after the next write, lines 64
back_to_back.hex: 32 expectations, and 19 expectations after the next write
  partition 1, leaf 21, rule 3, source port 0
    lines 71 90-91 111 130-131 151 170-171 182 232 237
    after the next write, lines 71 90-91 111 130-131 151 170-171 182 232 237
  partition 2, leaf 212, rule 2, source ports 80 to 90
    lines 74 145 154 189
  partition 3, leaf 234, rule 3, source ports 1 to 1220
    lines 77 103 117 153 155 209 259
    after the next write, lines 77 103 117 153 155 209 259
  partition 2, leaf 211, rule 0, destination port 19315
    lines 79 85 102 105 119 132 152 174 179
core_reset.hex: 99 expectations, and 48 expectations after the next write
  partition 2, leaf 219, rule 1, destination port 80
    lines 59 61 64 71 140 147 150 243 251 253 328 345 420 423 435 523 527 530 599 603 610
    after the next write, lines 599 603 610
  partition 1, leaf 141, rule 2, source ports 8000 to 8010
    lines 60 153 157 162 229 236 244 256 320 342 414 426 437 440 444 515 518 611 620 629
    after the next write, lines 611 620 629
  partition 0, leaf 111, rule 3, source port 0
    lines 65 99 102 104 134 165 191 207 222 257 280 285 333 379 401 415 424 428 471 506 511 524-525 531 566 590 594
    after the next write, lines 86 89 99 102 104 170 178 191 207 222 274 280 285 355 357-358 379 401 450 453 471 566 590 594
  partition 1, leaf 140, rule 2, source ports 80 to 90
    lines 67 154 161 228 230 336 417 421 434 442 522 532
  partition 0, leaf 110, rule 1, source port 0
    lines 127-128 155 159 187 196 211 239 255 284 311 385 508 514 560 581 630
    after the next write, lines 83 87 127-128 168 187 196 211 270 273 284 311 385 461 553 560 581 630
  partition 3, leaf 206, rule 0, destination ports 1 to 957
    lines 145 234

--- a/tests/cases/make_cases.py
+++ b/tests/cases/make_cases.py
@@ -964,6 +964,144 @@
     return program
 
 
+# WILDCARD PORTS
+
+def wildcard_ports(rng):
+    """Rules with the protocol wildcard set, alone and beside port rules, in every rule slot of every partition.
+
+    The range table is empty, so the default partition picks the partition. The root's leaf bits send
+    slots 2j and 2j + 1 to the j-th of 32 leaf words.
+    """
+    program = Program("wildcard_ports", repeat=False)
+    ports = (0, 1, 80, 65535)
+    protocols = (0, 6, 17, 255)
+    hidden = m.Rule(valid=0, action=14, priority=0xFF)
+    blocked = m.Rule(ingress=0, egress=0, action=13, priority=0xFF)
+
+    def wildcard(**fields):
+        return m.Rule(wildcard=1, protocol=rng.randrange(256), **fields)
+
+    def port_rule(**fields):
+        fields.setdefault("protocol", 6)
+        return m.Rule(wildcard=0, **fields)
+
+    def request(sport, dport, direction, proto=None):
+        return {"proto": rng.choice(protocols) if proto is None else proto, "sport": sport, "dport": dport,
+                "dir": direction}
+
+    words = []  # (rule words, request fields)
+
+    # ZERO PORT FIELDS
+    # Each rule slot holds the wildcard rule once with each port select, beside rules that never match.
+    for number in range(4):
+        for select in (0, 1):
+            rules = [hidden if (slot + select) % 2 else blocked for slot in range(4)]
+            rules[number] = wildcard(action=1 + 2 * number + select, priority=rng.randrange(256),
+                                     port_low=0, port_high=0, port_select=select)
+            requests = []
+            for port in ports:
+                for direction in (0, 1):
+                    if select:
+                        requests.append(request(65535 - port, port, direction))
+                    else:
+                        requests.append(request(port, 65535 - port, direction))
+            words.append(([rule.encode() for rule in rules], requests))
+
+    # PORT RULES BESIDE WILDCARD RULES
+    # The wildcard rules' port fields exclude most ports, one of them by an empty range. Each set
+    # is rotated through the four rule slots.
+    beside = [
+        wildcard(action=5, priority=10, port_low=1000, port_high=2000, egress=0),
+        port_rule(action=6, priority=20, port_low=1000, port_high=2000),
+        port_rule(action=7, priority=30, port_low=3000, port_high=3000, port_select=1, protocol=17),
+        wildcard(action=8, priority=0, port_low=500, port_high=100, port_select=1, ingress=0),
+    ]
+    requests = []
+    for sport in (0, 999, 1000, 2000, 2001, 65535):
+        for proto in (6, 17):
+            for direction in (0, 1):
+                requests.append(request(sport, (2999, 3000, 3001)[len(requests) % 3], direction, proto))
+    for shift in range(4):
+        rules = beside[shift:] + beside[:shift]
+        words.append(([rule.encode() for rule in rules], requests))
+    bounds = [
+        wildcard(action=9, priority=10, port_low=1, port_high=65534),
+        port_rule(action=10, priority=40, port_low=0, port_high=0),
+        port_rule(action=11, priority=50, port_low=65535, port_high=65535, port_select=1),
+        port_rule(action=12, priority=30, port_low=1, port_high=65534, port_select=1),
+    ]
+    requests = []
+    for sport in (0, 1, 65535):
+        for dport in (0, 65534, 65535):
+            requests.append(request(sport, dport, len(requests) % 2, 6))
+    requests += [request(0, 65535, 0, 17), request(65535, 0, 1, 17)]
+    for shift in range(4):
+        rules = bounds[shift:] + bounds[:shift]
+        words.append(([rule.encode() for rule in rules], requests))
+
+    # PRIORITIES
+    # A wildcard rule and a port rule for destination port 80 at equal priority, in every pair of
+    # slots and either order, then at adjacent priorities. A tie at 255 won by the lower slot shows any
+    # priority bit of that slot read as 0, and a tie at 0 lost by the higher slot any bit read as 1.
+    requests = []
+    for dport, proto in ((79, 6), (80, 6), (81, 6), (80, 17)):
+        for direction in (0, 1):
+            requests.append(request(rng.randrange(65536), dport, direction, proto))
+    pairs = [(low, high) for low in range(4) for high in range(low + 1, 4)]
+    for low, high in pairs:
+        for wildcard_slot, port_slot, level in ((low, high, 0xFF), (high, low, 0)):
+            rules = [blocked, hidden, hidden, blocked]
+            rules[wildcard_slot] = wildcard(action=1 + wildcard_slot, priority=level, port_low=0, port_high=0)
+            rules[port_slot] = port_rule(action=5 + port_slot, priority=level, port_low=80, port_high=80,
+                                         port_select=1)
+            words.append(([rule.encode() for rule in rules], requests))
+    # slot 3 at 255 over slot 0 at 254, then slot 3 at 1 over slot 0 at 0
+    for wildcard_slot, wildcard_priority, port_slot, port_priority in ((3, 0xFF, 0, 0xFE), (0, 0, 3, 1)):
+        rules = [hidden] * 4
+        rules[wildcard_slot] = wildcard(action=9, priority=wildcard_priority, port_low=0, port_high=0)
+        rules[port_slot] = port_rule(action=10, priority=port_priority, port_low=80, port_high=80, port_select=1)
+        words.append(([rule.encode() for rule in rules], requests))
+
+    # PARITY
+    # A valid and then an invalid wildcard rule with bad parity, beside wildcard rules that match.
+    requests = [request(port, port, direction) for port in (0, 80, 65535) for direction in (0, 1)]
+    for valid, number in ((1, 1), (0, 2)):
+        rules = [wildcard(action=4, priority=7, port_low=0, port_high=0).encode() for _ in range(4)]
+        rules[number] = wildcard(valid=valid, action=3, priority=9, port_low=0,
+                                 port_high=0).encode(flip_parity=True)
+        words.append((rules, requests))
+
+    assert len(words) <= 32
+    for partition in range(4):
+        program.write(partition, m.TARGET_DEFAULT_ACTION, 0, 1 + partition)
+    for partition in range(4):
+        program.write(0, m.TARGET_DEFAULT_PARTITION, 0, partition)
+        leaf_start = rng.randrange(256)
+        for offset, (rules, _) in enumerate(words):
+            address = (leaf_start + offset) & 0xFF
+            program.write(partition, m.TARGET_LEAF_HALF0, address, m.leaf_half(rules[0], rules[1]))
+            program.write(partition, m.TARGET_LEAF_HALF1, address, m.leaf_half(rules[2], rules[3]))
+        root = m.Node(leaf_bitmap=(1 << len(words)) - 1, leaf_base=leaf_start)
+        program.write(partition, m.TARGET_ROOT, 0, root.encode())
+        for offset, (_, requests) in enumerate(words):
+            for fields in requests:
+                slots = [2 * offset + rng.randrange(2)] + [rng.randrange(64) for _ in range(7)]
+                program.lookup(request_key(key_of(slots), **fields))
+    program.read()
+
+    # RANGE ENTRY
+    # An entry's protocol wildcard still compares the remote port, so only port 0 leaves partition 0.
+    program.write(0, m.TARGET_DEFAULT_PARTITION, 0, 0)
+    program.write(0, m.TARGET_RANGE, 7, m.RangeEntry(1, 0, 0, rng.randrange(256), 1, 2).encode())
+    for port in ports:
+        for direction in (0, 1):
+            slots = [rng.randrange(64) for _ in range(8)]
+            sport, dport = (0, port) if direction else (port, 0)
+            program.lookup(request_key(key_of(slots), proto=rng.choice(protocols), sport=sport, dport=dport,
+                                       dir=direction))
+    return program
+
+
 # BASE TABLES
 
 def base(rng):
@@ -1234,7 +1372,8 @@
     parser.add_argument("--seed", type=int, default=7)
     arguments = parser.parse_args()
     generator = "tests/cases/make_cases.py"
-    for build in (workload, write_order, edges, parity, back_to_back, core_reset, counts, base):
+    for build in (workload, write_order, edges, parity, back_to_back, core_reset, counts, base,
+                  wildcard_ports):
         rng = random.Random(f"{arguments.seed}-{build.__name__}")
         program = build(rng)
         path = program.save(arguments.out, generator)
