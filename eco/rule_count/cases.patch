Release 1.4 cases: program reads expect the rules-per-leaf code in word 1, and the ring program
rule_code takes the field through reads in traffic, frames not taken or refused, cut reads and both
resets.

--- a/tests/cases/make_cases.py
+++ b/tests/cases/make_cases.py
@@ -94,7 +94,8 @@
                 counters = 0
                 for partition, count in enumerate(parity_count):
                     counters |= count << (8 * partition)
-                out.append(record(KIND_READ, counters << 32))
+                code = m.rule_code(self.tables.rules_per_leaf)
+                out.append(record(KIND_READ, counters << 32 | code << 8))
             elif item[0] == "reset":
                 tables.core_reset()
                 after_tables = None
@@ -1364,6 +1365,88 @@
     return ring
 
 
+# RULES-PER-LEAF CODE
+
+def rule_code(rng):
+    ring = RingProgram("rule_code", rng)
+    ring.idle(4)
+
+    def fill(high):
+        """Read data with bits 11:8 of word 1 set to high."""
+        word1 = rng.randrange(1 << 20) << 12 | (high & 0xF) << 8 | rng.randrange(256)
+        return [word1] + [rng.randrange(1 << 32) for _ in range(3)]
+
+    def passing_read(high):
+        return m.read_frame(hop=rng.choice([1, 2, 128, 255]), status=rng.randrange(4), fill=fill(high),
+                            reserved=rng.randrange(128))
+
+    # frames for other nodes keep word 1, whatever its bits 11:8 hold
+    for high in range(16):
+        ring.words(passing_read(high))
+        if high % 4 == 3:
+            write = m.Write(rng.randrange(4), rng.randrange(16), rng.randrange(256), fill(high)[0])
+            ring.words(m.write_frame(write, hop=rng.choice([1, 3, 255]), status=rng.randrange(4)))
+    ring.idle(2)
+
+    # taken reads back to back, whatever their own data
+    for high in (0, 1, 15, 2):
+        ring.words(m.read_frame(hop=0, status=rng.randrange(4), fill=fill(high)))
+    ring.idle(3)
+
+    # a read just behind an accepted write, then a write refused busy behind another, with several values
+    # in bits 11:8 of their word 1
+    ring.words(m.write_frame(m.Write(2, m.TARGET_DEFAULT_ACTION, 0, 0xF0A)))
+    ring.words(m.read_frame(hop=0, fill=fill(0)))
+    ring.idle(FREE_AFTER)
+    ring.words(m.write_frame(m.Write(2, m.TARGET_DEFAULT_ACTION, 0, 0x10B)))
+    ring.words(m.write_frame(m.Write(1, m.TARGET_DEFAULT_ACTION, 0, 0x0C)))
+    ring.idle(FREE_AFTER)
+
+    # taken reads cut short by a gap after word 1 and by a new start after word 2 and after the header,
+    # then a passing read cut by a taken one
+    read = m.read_frame(hop=0, fill=fill(0))
+    ring.words(read[:2])
+    ring.idle(1)
+    ring.loose(3)
+    ring.words(read[:3])
+    ring.words(read[:1])
+    ring.words(passing_read(0)[:3])
+    ring.words(read)
+    ring.loose(1)
+    ring.idle(2)
+
+    # core in reset: taken reads refused with their data kept, then the first frame after the reset
+    ring.core(0)
+    ring.idle(RESET_SEEN_AFTER + 2)
+    ring.words(m.read_frame(hop=0, fill=fill(0)))
+    ring.words(m.read_frame(hop=0, fill=fill(1)))
+    ring.words(passing_read(0))
+    ring.words(m.read_frame(hop=0, fill=fill(0))[:2])
+    ring.idle(2)
+    ring.core(1)
+    ring.idle(RESET_GONE_AFTER)
+    ring.words(m.read_frame(hop=0, fill=fill(0)))
+    ring.idle(3)
+
+    # ring reset: a taken read cut in mid-frame, then the first frame after a reset, a taken read at f + 2
+    read = m.read_frame(hop=0, fill=fill(0))
+    ring.words(read[:2])
+    ring.ring(0)
+    ring.words(read[2:4])
+    ring.ring(1)
+    ring.words(read[4:])
+    ring.loose(2)
+    ring.words(m.read_frame(hop=0, fill=fill(0)))
+    ring.ring(0)
+    ring.idle(1)
+    ring.ring(1)
+    ring.idle(2)
+    ring.words(m.read_frame(hop=0, fill=fill(0)))
+    ring.words(m.read_frame(hop=0, fill=fill(14)))
+    ring.idle(FREE_AFTER)
+    return ring
+
+
 # MAIN
 
 def main():
@@ -1378,7 +1461,7 @@
         program = build(rng)
         path = program.save(arguments.out, generator)
         print(f"{path}: {len(program.records())} records")
-    for build in (ring_frames, ring_reset):
+    for build in (ring_frames, ring_reset, rule_code):
         rng = random.Random(f"{arguments.seed}-{build.__name__}")
         ring = build(rng)
         path = ring.save(arguments.out, generator)
