Release 1.1 testbench: the scoreboard's rule match as in the interface's section Rule match, the case
files read from the patched copy in build/eco/wildcard_ports/src/tests/cases (+cases=DIR reads another
folder), a run that finds no program in its case file fails, and the run wildcard_ports.

--- a/tb/feltre_sgc_tb.sv
+++ b/tb/feltre_sgc_tb.sv
@@ -27,6 +27,7 @@
   localparam int KIND_LOOKUP = 2;
   localparam int KIND_READ = 3;
   localparam int KIND_CORE_RESET = 4;
+  localparam int KIND_MODE = 5;
 
   // frame status
   localparam logic [1:0] ACCEPTED = 2'd1;
@@ -249,7 +250,9 @@
       return 1'b0;
     if (!(direction ? rule[55] : rule[54]))
       return 1'b0;
-    if (!(rule[52] || rule[39:32] == proto))
+    if (rule[52])
+      return 1'b1;
+    if (rule[39:32] != proto)
       return 1'b0;
     return port >= rule[15:0] && port <= rule[31:16];
   endfunction
@@ -482,6 +485,8 @@
   logic [31:0] read_words [5];
 
   // PROGRAMS
+  // The case files are those made in the patched copy, not the release 1.0 ones in tests/cases.
+  string        cases_dir = "build/eco/wildcard_ports/src/tests/cases";
   logic [159:0] program_mem [PROGRAM_SIZE];
   logic [79:0]  ring_program [RING_PROGRAM_SIZE];
 
@@ -1213,6 +1218,10 @@
     for (int index = 0; index < PROGRAM_SIZE; index++)
       program_mem[index] = '0;
     $readmemh(path, program_mem);
+    if (record_kind(0) != KIND_MODE) begin
+      fail($sformatf("no program read from %s", path));
+      finish_bench();
+    end
     pool_size = 0;
     for (int index = 0; index < PROGRAM_SIZE && pool_size < 256; index++)
       if (record_kind(index) == KIND_LOOKUP && !program_mem[index][150]) begin
@@ -1322,6 +1331,10 @@
     for (int index = 0; index < RING_PROGRAM_SIZE; index++)
       ring_program[index] = '0;
     $readmemh(path, ring_program);
+    if (ring_program[0][79:76] == 4'd0) begin
+      fail($sformatf("no ring program read from %s", path));
+      finish_bench();
+    end
     wait_ring_quiet();
     push_idle(3);
     wait_tx_done();
@@ -1359,12 +1372,12 @@
   endtask
 
   task automatic run_workload();
-    load_program("tests/cases/workload.hex");
+    load_program({cases_dir, "/workload.hex"});
     measuring = 1'b1;
     waiting_not_taken = 0;
     measured_slots = 0;
     max_latency = 0;
-    play_program("tests/cases/workload.hex");
+    play_program({cases_dir, "/workload.hex"});
     measuring = 1'b0;
     $display("FIGURE stall_cycles %0d", waiting_not_taken - measured_slots);
     $display("FIGURE latency_cycles %0d", max_latency);
@@ -1379,15 +1392,15 @@
     logic [31:0] word1;
     logic [31:0] word2;
     source = SOURCE_RANDOM;
-    play_ring_program("tests/cases/ring_frames.hex");
+    play_ring_program({cases_dir, "/ring_frames.hex"});
     send_read(word1, word2);
     source = SOURCE_IDLE;
   endtask
 
   task automatic run_ring_reset();
-    play_program("tests/cases/base.hex");
+    play_program({cases_dir, "/base.hex"});
     source = SOURCE_RANDOM;
-    play_ring_program("tests/cases/ring_reset.hex");
+    play_ring_program({cases_dir, "/ring_reset.hex"});
     source = SOURCE_IDLE;
   endtask
 
@@ -1442,7 +1455,7 @@
     int     count_before;
     bit     found;
 
-    play_program("tests/cases/base.hex");
+    play_program({cases_dir, "/base.hex"});
     base_registers(registers);
     source = SOURCE_RANDOM;
 
@@ -1503,7 +1516,7 @@
     int     count_before;
     int     taken_before;
 
-    play_program("tests/cases/base.hex");
+    play_program({cases_dir, "/base.hex"});
     source = SOURCE_RANDOM;
     for (int round = 0; round < 3; round++) begin
       case (round)
@@ -1555,6 +1568,7 @@
   initial begin
     int limit_us;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", cases_dir));
     verbose = $test$plusargs("verbose");
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
@@ -1575,16 +1589,17 @@
     start_up();
     case (test_name)
       "workload": run_workload();
-      "core_reset": play_program("tests/cases/core_reset.hex");
+      "core_reset": play_program({cases_dir, "/core_reset.hex"});
       "ring_reset": run_ring_reset();
-      "write_order": play_program("tests/cases/write_order.hex");
-      "parity": play_program("tests/cases/parity.hex");
-      "edges": play_program("tests/cases/edges.hex");
+      "write_order": play_program({cases_dir, "/write_order.hex"});
+      "parity": play_program({cases_dir, "/parity.hex"});
+      "edges": play_program({cases_dir, "/edges.hex"});
       "ring_frames": run_ring_frames();
       "write_drop": run_write_drop();
       "ring_reset_ack": run_ring_reset_ack();
-      "back_to_back": play_program("tests/cases/back_to_back.hex");
-      "counts": play_program("tests/cases/counts.hex");
+      "back_to_back": play_program({cases_dir, "/back_to_back.hex"});
+      "counts": play_program({cases_dir, "/counts.hex"});
+      "wildcard_ports": play_program({cases_dir, "/wildcard_ports.hex"});
       default: fail($sformatf("no run named %s", test_name));
     endcase
     source = SOURCE_IDLE;
