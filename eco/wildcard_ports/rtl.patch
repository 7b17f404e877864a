--- a/rtl/sgc_rule_match.sv
+++ b/rtl/sgc_rule_match.sv
@@ -45,13 +45,15 @@
       logic        direction_ok;
       logic        protocol_ok;
       logic        range_ok;
+      logic        port_ok;
 
       rule = rule_word[64*r +: 64];
       port = rule[53] ? destination_port_in : source_port_in;
       direction_ok = direction_in ? rule[55] : rule[54];
       protocol_ok = rule[52] | (rule[39:32] == protocol_in);
       range_ok = (port >= rule[15:0]) & (port <= rule[31:16]);
-      match_next[r] = rule_valid & rule[56] & direction_ok & protocol_ok & range_ok;
+      port_ok = rule[52] | range_ok;
+      match_next[r] = rule_valid & rule[56] & direction_ok & protocol_ok & port_ok;
       parity_bad[r] = ^rule;
       priority_next[r] = rule[51:44];
       action_next[r] = rule[43:40];
