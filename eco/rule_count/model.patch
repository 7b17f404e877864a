Release 1.4 model: word 1 of a taken status read gives the rules-per-leaf code in bits 11:8
(0 for four rules, 1 for two, 2 for three), as in the interface's section Parts and the rules-per-leaf code, with its
unit tests.

--- a/model/sgc_model.py
+++ b/model/sgc_model.py
@@ -27,6 +27,10 @@
 OPERATION_WRITE = 0
 OPERATION_READ = 1
 
+# RULES-PER-LEAF CODE
+# Word 1, bits 11:8, of an accepted read. Codes 3 to 15 are reserved.
+RULE_CODES = {4: 0, 2: 1, 3: 2}
+
 MASK32 = (1 << 32) - 1
 MASK64 = (1 << 64) - 1
 MASK128 = (1 << 128) - 1
@@ -532,6 +536,12 @@
     return value
 
 
+def rule_code(rules_per_leaf):
+    if rules_per_leaf not in RULE_CODES:
+        raise ValueError(f"no rules-per-leaf code for {rules_per_leaf} rules per leaf")
+    return RULE_CODES[rules_per_leaf]
+
+
 class RingNode:
     """Ring-clock behaviour of the node, edge by edge.
 
@@ -539,7 +549,8 @@
     at the next edge, and the write handed to the core, if any.
     """
 
-    def __init__(self):
+    def __init__(self, rules_per_leaf=RULES_PER_LEAF):
+        self.rule_code = rule_code(rules_per_leaf)
         self.pin_history = [True] * 4  # ring_rst_n sampled one to four edges ago
         self.frame = None
         self.index = 0
@@ -556,7 +567,7 @@
         if index == 1:
             busy = busy_forced or known(view.busy, "write busy")
             in_reset = known(view.in_reset, "core reset state")
-            return int(self.sticky_drop) | int(in_reset) << 1 | int(busy) << 2
+            return int(self.sticky_drop) | int(in_reset) << 1 | int(busy) << 2 | self.rule_code << 8
         if index == 2:
             word = 0
             for partition, count in enumerate(view.counters):
--- a/model/test_sgc_model.py
+++ b/model/test_sgc_model.py
@@ -399,7 +399,7 @@
 
 
 def test_read_data_and_sticky_drop():
-    node = m.RingNode()
+    node = m.RingNode(rules_per_leaf=4)
     fill = (0xAAAAAAAA, 0xBBBBBBBB, 0xCCCCCCCC, 0xDDDDDDDD)
     read = frame_inputs(m.read_frame(fill=fill))
     views = [m.CoreView(drop=True, counters=(1, 2, 3, 255))] + [m.CoreView(counters=(1, 2, 3, 255))] * 9
@@ -433,3 +433,116 @@
     assert (outputs[4][2] >> 9) & 3 == m.REFUSED_BUSY
     assert (outputs[9][2] >> 9) & 3 == m.ACCEPTED
     assert len(handed) == 1
+
+
+# RULES-PER-LEAF CODE
+
+def word1_of(outputs, first=0):
+    """Word 1 of the frame whose header leaves at outputs[first]."""
+    assert outputs[first][:2] == (1, 1)
+    return outputs[first + 1][2]
+
+
+def test_rule_code_by_part():
+    assert m.rule_code(4) == 0
+    assert (m.rule_code(2), m.rule_code(3)) == (1, 2)
+    for rules_per_leaf in (0, 1, 5, 8):
+        try:
+            m.rule_code(rules_per_leaf)
+            assert False, f"{rules_per_leaf} rules per leaf have no code"
+        except ValueError:
+            pass
+    assert m.RingNode().rule_code == m.rule_code(m.RULES_PER_LEAF)
+
+
+def test_taken_read_gives_rule_code():
+    fill = (0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF)
+    read = frame_inputs(m.read_frame(fill=fill))
+    for rules_per_leaf, code in ((4, 0), (2, 1)):
+        outputs, _ = run_ring(m.RingNode(rules_per_leaf), read)
+        assert [word for _, _, word in outputs[1:]] == [code << 8, 0, 0, 0]
+        # busy and the sticky drop sit beside the code
+        views = [m.CoreView(busy=True, drop=True)] * 5
+        outputs, _ = run_ring(m.RingNode(rules_per_leaf), read, views)
+        assert word1_of(outputs) == code << 8 | 0b101
+
+
+def test_rule_code_in_traffic():
+    node = m.RingNode(rules_per_leaf=2)
+    write = m.Write(0, m.TARGET_DEFAULT_ACTION, 0, 0xF00)
+    read = frame_inputs(m.read_frame(fill=(0x0F00, 0, 0, 0)))
+    inputs = frame_inputs(m.write_frame(write)) + read + read
+    views = [m.CoreView()] * 5 + [m.CoreView(busy=True, counters=(4, 0, 0, 9))] * 10
+    outputs, handed = run_ring(node, inputs, views)
+    assert handed == [write]
+    # the write's data leaves as it came, each read gives the code with busy set
+    assert word1_of(outputs) == 0xF00
+    assert [word for _, _, word in outputs[6:10]] == [0x104, 0x09000004, 0, 0]
+    assert [word for _, _, word in outputs[11:15]] == [0x104, 0x09000004, 0, 0]
+
+
+def test_frames_not_taken_keep_bits_11_to_8():
+    for high in range(16):
+        word1 = high << 8 | 0xA5
+        fill = (word1, high, 0, 0xFFFFFFFF)
+        for hop in (1, 2, 255):
+            outputs, _ = run_ring(m.RingNode(rules_per_leaf=2), frame_inputs(m.read_frame(hop=hop, fill=fill)))
+            assert [word for _, _, word in outputs[1:]] == list(fill)
+        # a write taken here forwards its data as it came
+        write = m.Write(1, 11, 0, word1)
+        outputs, handed = run_ring(m.RingNode(rules_per_leaf=2), frame_inputs(m.write_frame(write)))
+        assert word1_of(outputs) == word1 and handed == [write]
+
+
+def test_refused_frames_keep_their_data():
+    fill = (0x0000_0E00, 0x0000_0100, 3, 4)
+    views = [m.CoreView(in_reset=True, busy=True)] * 10
+    inputs = frame_inputs(m.read_frame(fill=fill)) + frame_inputs(m.write_frame(m.Write(0, 10, 0, 0x100)))
+    outputs, handed = run_ring(m.RingNode(rules_per_leaf=2), inputs, views)
+    assert (outputs[0][2] >> 9) & 3 == m.REFUSED_RESET
+    assert [word for _, _, word in outputs[1:5]] == list(fill)
+    assert (outputs[5][2] >> 9) & 3 == m.REFUSED_RESET
+    assert word1_of(outputs, 5) == 0x100 and handed == []
+    # refused busy
+    views = [m.CoreView(busy=True)] * 5
+    outputs, handed = run_ring(m.RingNode(rules_per_leaf=2), inputs[5:], views)
+    assert (outputs[0][2] >> 9) & 3 == m.REFUSED_BUSY
+    assert word1_of(outputs) == 0x100 and handed == []
+
+
+def test_cut_read():
+    node = m.RingNode(rules_per_leaf=2)
+    read = frame_inputs(m.read_frame(fill=(0xF00, 0xF00, 0xF00, 0xF00)))
+    passing = frame_inputs(m.read_frame(hop=6, fill=(0xE00, 0xE00, 0xE00, 0xE00)))
+    # cut by a gap after word 1, by a new start after word 2 and after its header alone, then a passing
+    # read cut by a whole one
+    inputs = read[:2] + [(1, 0, 0, 0)] + read[2:] + read[:3] + read[:1] + passing[:2] + read
+    outputs, _ = run_ring(node, inputs)
+    assert [out[0] for out in outputs] == [1, 1, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1]
+    # words received before the cut leave, word 1 with the code, the rest of the frame is lost
+    assert outputs[1][2] == 0x100
+    assert [out[2] for out in outputs[6:9]] == [outputs[0][2], 0x100, 0]
+    assert outputs[9][1] == 1 and outputs[10][1] == 1
+    assert outputs[11] == (1, 0, 0xE00)
+    assert [out[2] for out in outputs[13:]] == [0x100, 0, 0, 0]
+
+
+def test_first_read_after_ring_reset():
+    node = m.RingNode(rules_per_leaf=2)
+    read = frame_inputs(m.read_frame(fill=(0, 0, 0, 0)))
+    # ring_rst_n sampled low at edge 0 (e = 0, f = 1): the header at f + 2 is taken and accepted
+    inputs = [(0, 0, 0, 0), (1, 0, 0, 0), (1, 1, 0, 5)] + read
+    outputs, _ = run_ring(node, inputs)
+    assert outputs[2] == (0, 0, 0)
+    assert (outputs[3][2] >> 9) & 3 == m.ACCEPTED
+    # busy is still held from the reset
+    assert word1_of(outputs, 3) == 0x104
+
+
+def test_first_read_after_core_reset():
+    node = m.RingNode(rules_per_leaf=2)
+    read = frame_inputs(m.read_frame(fill=(0x12345678, 0, 0, 0)))
+    views = [m.CoreView(in_reset=True)] * 5 + [m.CoreView(drop=True)] + [m.CoreView()] * 4
+    outputs, _ = run_ring(node, read + read, views)
+    assert word1_of(outputs) == 0x12345678
+    assert word1_of(outputs, 5) == 0x101
