Release 1.4 testbench: word 1 of every taken read gives the part's rules-per-leaf code in bits
11:8 and word 1 of every other frame keeps them, cut reads run through each core reset of a program, the
run ring_frames also plays the ring program rule_code, and the case files are read from
build/r2/rule_count/src/tests/cases.

--- a/tb/feltre_sgc_tb.sv
+++ b/tb/feltre_sgc_tb.sv
@@ -5,6 +5,7 @@
 
   // BENCH CONSTANTS
   localparam int RULES_PER_LEAF = 2;  // must equal the design's
+  localparam logic [3:0] RULE_CODE = (RULES_PER_LEAF == 2) ? 4'd1 : (RULES_PER_LEAF == 3) ? 4'd2 : 4'd0;  // word 1, 11:8
   localparam int LATENCY = 37;
   localparam real RING_PERIOD = 5.0;
   localparam real RING_PHASE = 1.37;
@@ -192,6 +193,7 @@
   int    dropped_count = 0;
   int    taken_count = 0;
   int    read_count = 0;
+  int    refused_read_count = 0;
 
   // ERRORS
   int    errors = 0;
@@ -211,8 +213,9 @@
     if (finishing)
       return;
     finishing = 1'b1;
-    $display("run %s: %0d responses (%0d parity errors), %0d writes performed, %0d dropped, %0d taken frames, %0d status reads",
-             test_name, responses, parity_responses, slot_count, dropped_count, taken_count, read_count);
+    $display("run %s: %0d responses (%0d parity errors), %0d writes performed, %0d dropped, %0d taken frames, %0d status reads, %0d reads refused in reset",
+             test_name, responses, parity_responses, slot_count, dropped_count, taken_count, read_count,
+             refused_read_count);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -478,6 +481,8 @@
   logic [3:0]  expect_status_set = '0;  // a taken header: allowed status values
   bit          expect_taken_header = 1'b0;
   bit          expect_read_word = 1'b0;
+  bit          expect_code = 1'b0;         // word 1 of a taken read: bits 11:8 give RULE_CODE
+  bit          expect_kept_word1 = 1'b0;   // word 1 of any other frame: bits 11:8 as they came
   int          expect_word_index = 0;
 
   // what the sequencer learns
@@ -485,8 +490,8 @@
   logic [31:0] read_words [5];
 
   // PROGRAMS
-  // The case files are those of the two-rule derivative, made in its patched copy.
-  string        cases_dir = "build/r2/src/tests/cases";
+  // The case files are those of the rules-per-leaf code change, made in its patched copy.
+  string        cases_dir = "build/r2/rule_count/src/tests/cases";
   string        then_name = "";  // a program played after the run's own
   logic [159:0] program_mem [PROGRAM_SIZE];
   logic [79:0]  ring_program [RING_PROGRAM_SIZE];
@@ -937,6 +942,16 @@
 
   task automatic check_ring_out(input int edge_number);
     logic [1:0] status;
+
+    // RULES-PER-LEAF CODE
+    // Checked apart from the rest of the word, which the mask below leaves out.
+    if (expect_code && ring_out_valid === 1'b1 && ring_out_data[11:8] !== RULE_CODE)
+      fail($sformatf("ring edge %0d: status read word 1 %h gives rules-per-leaf code %h, expected %h",
+                     edge_number, ring_out_data, ring_out_data[11:8], RULE_CODE));
+    if (expect_kept_word1 && ring_out_valid === 1'b1 && ring_out_data[11:8] !== expect_data[11:8])
+      fail($sformatf("ring edge %0d: word 1 %h of a frame that is not a taken read has bits 11:8 %h, it came with %h",
+                     edge_number, ring_out_data, ring_out_data[11:8], expect_data[11:8]));
+
     if (ring_out_valid !== expect_valid || ring_out_start !== expect_start ||
         ((ring_out_data ^ expect_data) & expect_mask) !== '0) begin
       fail($sformatf("ring edge %0d: ring_out %b %b %h, expected %b %b %h (mask %h)", edge_number,
@@ -951,6 +966,8 @@
                        edge_number, status, expect_status_set));
       frame_status = status;
       last_taken_status = status;
+      if (frame_read && status == REFUSED_RESET)
+        refused_read_count++;
       if (verbose)
         $display("%0t: taken frame at ring edge %0d, status %0d of %b", $realtime, edge_number, status,
                  expect_status_set);
@@ -977,6 +994,8 @@
     expect_status_set = '0;
     expect_taken_header = 1'b0;
     expect_read_word = 1'b0;
+    expect_code = 1'b0;
+    expect_kept_word1 = 1'b0;
 
     if (node_reset) begin
       frame_open = 1'b0;
@@ -1023,6 +1042,9 @@
         expect_read_word = 1'b1;
         expect_word_index = frame_index;
         mirror_word(now, busy_forced);
+      end else if (frame_index == 1) begin
+        expect_kept_word1 = 1'b1;
+        expect_mask[11:8] = 4'd0;
       end
       frame_index++;
       if (frame_index == 5) begin
@@ -1061,8 +1083,9 @@
         in_reset = in_reset_seen(now);
         busy = busy_forced ? 2'd1 : busy_seen(now);
         sticky = now >= sticky_settle_time ? sticky_value : 2'd2;
-        expect_data = {29'd0, busy[0], in_reset[0], sticky[0]};
-        expect_mask = {29'h1FFFFFFF, busy != 2'd2, in_reset != 2'd2, sticky != 2'd2};
+        expect_data = {20'd0, RULE_CODE, 5'd0, busy[0], in_reset[0], sticky[0]};
+        expect_mask = {20'hFFFFF, 4'd0, 5'h1F, busy != 2'd2, in_reset != 2'd2, sticky != 2'd2};
+        expect_code = 1'b1;
         if (now >= sticky_settle_time)
           sticky_value = 2'd0;
       end
@@ -1205,6 +1228,48 @@
     wait (!core_reset_active);
   endtask
 
+  // Taken reads back to back from before a core reset until after it. Each is cut after word 1, so that
+  // a read starts every second ring cycle, and two whole reads end the stream. Their data is random,
+  // bits 11:8 of word 1 included.
+  bit read_stream = 1'b0;
+  int read_stream_length = 2;
+
+  task automatic stream_reads();
+    write_t none;
+    none = '0;
+    while (read_stream) begin
+      if (tx_queue.size() < 5)
+        push_frame(header_word(8'd0, 1'b1, 2'($urandom), none, 7'($urandom)),
+                   {$urandom, $urandom, $urandom, $urandom}, read_stream_length);
+      @(negedge ring_clk);
+    end
+  endtask
+
+  task automatic core_pulse_with_reads(input int cycles);
+    int reads_before;
+    int refused_before;
+
+    refused_before = refused_read_count;
+    read_stream_length = 2;
+    read_stream = 1'b1;
+    fork
+      stream_reads();
+    join_none
+    wait_ring_cycles(3);
+    core_pulse(cycles);
+    while (in_reset_seen($realtime) != 2'd0)
+      @(negedge ring_clk);
+    wait_ring_cycles(10);
+    read_stream_length = 5;
+    reads_before = read_count;
+    wait_count(read_count, reads_before + 1, "status reads after a core reset");
+    read_stream = 1'b0;
+    wait_tx_done();
+    if (verbose)
+      $display("%0t: %0d reads refused in a core reset of %0d cycles", $realtime,
+               refused_read_count - refused_before, cycles);
+  endtask
+
   task automatic wait_drained();
     realtime limit;
     limit = $realtime + 200.0;
@@ -1314,7 +1379,7 @@
             next_group_set = 1'b1;
           end
           wait_ring_quiet();
-          core_pulse(int'(program_mem[index][7:0]));
+          core_pulse_with_reads(int'(program_mem[index][7:0]));
           index++;
         end
         default: begin
@@ -1395,6 +1460,8 @@
     source = SOURCE_RANDOM;
     play_ring_program({cases_dir, "/ring_frames.hex"});
     send_read(word1, word2);
+    play_ring_program({cases_dir, "/rule_code.hex"});
+    send_read(word1, word2);
     source = SOURCE_IDLE;
   endtask
 
@@ -1427,6 +1494,7 @@
     logic [31:0] word1;
     logic [31:0] word2;
     send_read(word1, word2);
+    expected[11:8] = RULE_CODE;
     if (word1 !== expected)
       fail($sformatf("status word 1 is %h, expected %h", word1, expected));
   endtask
