diff -ruN a/tests/lane/icf_lane_tb.sv b/tests/lane/icf_lane_tb.sv
--- a/tests/lane/icf_lane_tb.sv
+++ b/tests/lane/icf_lane_tb.sv
@@ -49,6 +49,9 @@
   logic        out_valid;
   logic [39:0] out_data;
   logic [3:0]  scan_out;
+  logic        mbist_start = 1'b0;
+  logic        mbist_done;
+  logic        mbist_fail;
 
   icf_lane dut (
     .clk       (clk),
@@ -61,12 +64,16 @@
     .scan_en   (1'b0),
     .test_mode (1'b0),
     .scan_in   (4'd0),
-    .scan_out  (scan_out)
+    .scan_out  (scan_out),
+    .mbist_start (mbist_start),
+    .mbist_done  (mbist_done),
+    .mbist_fail  (mbist_fail)
   );
 
   real period_ns;
   int  seed;
   bit  trace;
+  bit  memory_test;
   int  cycle = 0;
   int  errors = 0;
 
@@ -574,6 +581,51 @@
     end
   end
 
+  // Memory test on the lane's own ports, then a reset of the minimum length.
+  // Edge 0 is the edge at which the lane's start register takes mbist_start,
+  // and mbist_done must rise after edge 5641 exactly.
+  localparam int MBIST_DONE_EDGE = 5641;
+
+  task automatic run_memory_test();
+    int edge_count;
+    mbist_start = 1'b1;
+    next_clock();
+    for (edge_count = 1; edge_count <= MBIST_DONE_EDGE + 20; edge_count++) begin
+      next_clock();
+      if (edge_count < MBIST_DONE_EDGE && mbist_done !== 1'b0) begin
+        fail($sformatf("memory test: mbist_done is %b after edge %0d", mbist_done, edge_count));
+      end
+      if (edge_count >= MBIST_DONE_EDGE && mbist_done !== 1'b1) begin
+        fail($sformatf("memory test: mbist_done is %b after edge %0d", mbist_done, edge_count));
+      end
+      if (edge_count >= MBIST_DONE_EDGE && mbist_fail !== 1'b0) begin
+        fail($sformatf("memory test: mbist_fail is %b after edge %0d", mbist_fail, edge_count));
+      end
+      if (in_ready !== 1'b0) fail($sformatf("memory test: in_ready is %b after edge %0d", in_ready, edge_count));
+      if (out_valid !== 1'b0) fail($sformatf("memory test: out_valid is %b after edge %0d", out_valid, edge_count));
+    end
+    $display("INFO memory test: mbist_done after edge %0d, mbist_fail %b", MBIST_DONE_EDGE, mbist_fail);
+
+    // Drop the start and see done fall a clock after the start register
+    mbist_start = 1'b0;
+    next_clock();
+    if (mbist_done !== 1'b1) fail("memory test: mbist_done fell with the start register");
+    next_clock();
+    if (mbist_done !== 1'b0) fail("memory test: mbist_done still high a clock after the start register fell");
+    if (in_ready !== 1'b0) fail("memory test: in_ready rose before the reset");
+
+    // Reset for the minimum length before the function runs again
+    #(period_ns * 0.2);
+    in_reset = 1;
+    rst_n = 1'b0;
+    resets++;
+    repeat (reset_min) @(posedge clk);
+    #(period_ns * 0.3);
+    rst_n = 1'b1;
+    in_reset = 0;
+    settle();
+  endtask
+
   // Step the episodes just after each edge, once the port monitor has run
   task automatic next_clock();
     @(posedge clk);
@@ -814,6 +866,7 @@
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     trace = $test$plusargs("trace");
     if (!$value$plusargs("reset_min=%d", reset_min)) reset_min = 4;
+    memory_test = $test$plusargs("mbist");
     random_state = 32'(seed) * 32'd2654435761 + 32'd12345;
     if (random_state == 0) random_state = 1;
     $display("INFO icf_lane_tb seed %0d, period %.4f ns, %0d stage %s", seed, period_ns, STAGE_UNITS,
@@ -840,6 +893,7 @@
     in_reset = 0;
     ready_checks = 1;
     settle();
+    if (memory_test) run_memory_test();
 
     episode = 0;
     start_time = 0;
