Release 1.1 reference model: a rule with the protocol wildcard set matches whatever the request's
ports are, and its port low, port high and port select fields are not compared (Feltre-SGC interface,
section Rule match). Valid, direction bits, priority, tie-break and parity are as in release 1.0.

Changed 1.0 unit test: test_rule_fields. Its rule 0 had the wildcard set (the Rule default) with
destination ports 80 to 80, and its last lookup (destination port 81) expected no match. Under 1.1 that
rule matches every port, so rule 0 now has protocol 6 without the wildcard and still needs port 80.

--- a/model/sgc_model.py
+++ b/model/sgc_model.py
@@ -351,7 +351,9 @@
             return False
         if not (rule.egress if request.dir else rule.ingress):
             return False
-        if not (rule.wildcard or rule.protocol == request.proto):
+        if rule.wildcard:
+            return True
+        if rule.protocol != request.proto:
             return False
         port = request.dport if rule.port_select else request.sport
         return rule.port_low <= port <= rule.port_high
--- a/model/test_sgc_model.py
+++ b/model/test_sgc_model.py
@@ -1,3 +1,4 @@
+import dataclasses
 import os
 import sys
 
@@ -198,7 +199,7 @@
 
 def test_rule_fields():
     rules = [
-        m.Rule(action=1, priority=1, port_select=1, port_low=80, port_high=80),
+        m.Rule(action=1, priority=1, port_select=1, port_low=80, port_high=80, wildcard=0, protocol=6),
         m.Rule(action=2, priority=2, ingress=0),
         m.Rule(action=3, priority=3, wildcard=0, protocol=17),
         m.Rule(valid=0, action=6, priority=9),
@@ -212,6 +213,53 @@
     assert (miss.action, miss.rule) == (4, 0)
 
 
+def test_wildcard_rule_ignores_ports():
+    rules = [
+        m.Rule(action=1, priority=5, port_low=0, port_high=0),
+        m.Rule(action=2, priority=5, port_low=0, port_high=0, port_select=1),
+        m.Rule(valid=0),
+        m.Rule(valid=0),
+    ]
+    for port in (0, 1, 80, 65535):
+        for direction in (0, 1):
+            request = m.Request(proto=17, sport=port, dport=65535 - port, dir=direction)
+            result = leaf_tables(rules).lookup(request)
+            # equal priorities: the lower rule number wins
+            assert (result.action, result.number, result.matched) == (1, 0, 1)
+            result = leaf_tables(rules[1:] + rules[:1]).lookup(request)
+            assert (result.action, result.number) == (2, 0)
+
+
+def test_wildcard_rule_beside_port_rule():
+    port_rule = m.Rule(action=3, priority=8, wildcard=0, protocol=6, port_low=1000, port_high=2000)
+    wildcard = m.Rule(action=7, priority=8, port_low=1000, port_high=2000)
+    disabled = m.Rule(valid=0)
+    # the port rule still needs its protocol and range, the wildcard rule takes the rest
+    tables = leaf_tables([wildcard, port_rule, disabled, disabled])
+    for port, proto, action in ((999, 6, 7), (1000, 6, 7), (2001, 6, 7), (1500, 17, 7)):
+        assert tables.lookup(m.Request(proto=proto, sport=port)).action == action
+    # the port rule in the lower slot wins ties inside its range
+    tables = leaf_tables([port_rule, disabled, disabled, wildcard])
+    for port, proto, action in ((999, 6, 7), (1000, 6, 3), (2000, 6, 3), (2001, 6, 7), (1500, 17, 7)):
+        assert tables.lookup(m.Request(proto=proto, sport=port)).action == action
+    # a higher priority decides whatever the slots
+    tables = leaf_tables([dataclasses.replace(wildcard, priority=9), port_rule, disabled, disabled])
+    assert tables.lookup(m.Request(proto=6, sport=1500)).action == 7
+    tables = leaf_tables([dataclasses.replace(wildcard, priority=7), port_rule, disabled, disabled])
+    assert tables.lookup(m.Request(proto=6, sport=1500)).action == 3
+    assert tables.lookup(m.Request(proto=6, sport=2001)).action == 7
+
+
+def test_wildcard_rule_keeps_valid_direction_and_parity():
+    rules = [m.Rule(action=1, port_low=500, port_high=100, ingress=0), m.Rule(valid=0, action=2, priority=9),
+             m.Rule(valid=0), m.Rule(valid=0)]
+    tables = leaf_tables(rules)
+    assert tables.lookup(m.Request(sport=7, dir=0)).matched == 0
+    assert tables.lookup(m.Request(sport=7, dir=1)).action == 1
+    rules[2] = m.Rule(action=5, port_low=0, port_high=0).encode(flip_parity=True)
+    assert leaf_tables(rules).lookup(m.Request(sport=80, dir=1)).action == 15
+
+
 def test_invalid_rule_with_bad_parity_is_an_error():
     rules = [m.Rule(action=1), m.Rule(), m.Rule(), m.Rule(valid=0).encode(flip_parity=True)]
     assert leaf_tables(rules).lookup(m.Request()).action == 15
