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
diff -ruN a/tests/gate/icf_lane_reset_tb.sv b/tests/gate/icf_lane_reset_tb.sv
--- a/tests/gate/icf_lane_reset_tb.sv
+++ b/tests/gate/icf_lane_reset_tb.sv
@@ -19,7 +19,9 @@
     int released_edges = 0;
     int ready_edges = -1;
     int low_errors = 0;
-    int unknown [2];
+    logic mbist_done;
+    logic mbist_fail;
+    int unknown [4];
 
     always #(PERIOD_NS / 2) clk = ~clk;
 
@@ -31,6 +33,9 @@
         .in_ready(in_ready),
         .out_valid(out_valid),
         .out_data(out_data),
+        .mbist_start(1'b0),
+        .mbist_done(mbist_done),
+        .mbist_fail(mbist_fail),
         .scan_en(1'b0),
         .test_mode(1'b0),
         .scan_in(4'd0),
@@ -41,6 +46,10 @@
         .clock(clk), .enable(checking), .value(in_ready), .unknown(unknown[0]));
     known_check #(.NAME("out_valid")) u_out_valid (
         .clock(clk), .enable(checking), .value(out_valid), .unknown(unknown[1]));
+    known_check #(.NAME("mbist_done")) u_mbist_done (
+        .clock(clk), .enable(checking), .value(mbist_done), .unknown(unknown[2]));
+    known_check #(.NAME("mbist_fail")) u_mbist_fail (
+        .clock(clk), .enable(checking), .value(mbist_fail), .unknown(unknown[3]));
 
     // Require in_ready low during reset
     always @(negedge clk) begin
@@ -87,7 +96,7 @@
         end else begin
             $display("icf_lane reset: in_ready stayed low");
         end
-        if (unknown[0] + unknown[1] + low_errors != 0) begin
+        if (unknown[0] + unknown[1] + unknown[2] + unknown[3] + low_errors != 0) begin
             $error("icf_lane reset: control outputs unknown or in_ready high during reset");
             $display("RESET FAIL");
         end else begin
diff -ruN a/tests/gate/icf_lane_scan_tb.sv b/tests/gate/icf_lane_scan_tb.sv
--- a/tests/gate/icf_lane_scan_tb.sv
+++ b/tests/gate/icf_lane_scan_tb.sv
@@ -30,6 +30,7 @@
         .in_ready(in_ready),
         .out_valid(out_valid),
         .out_data(out_data),
+        .mbist_start(1'b0),
         .scan_en(scan_en),
         .test_mode(test_mode),
         .scan_in(scan_in),
diff -ruN a/tests/gate/mawenzi_icf_reset_tb.sv b/tests/gate/mawenzi_icf_reset_tb.sv
--- a/tests/gate/mawenzi_icf_reset_tb.sv
+++ b/tests/gate/mawenzi_icf_reset_tb.sv
@@ -23,7 +23,10 @@
     logic [19:0] scan_out;
     logic [3:0] lane_ready;
     logic [3:0] lane_valid;
+    logic mbist_done;
+    logic [4:0] mbist_fail;
     int unknown [CHECKS];
+    int mbist_unknown [2];
     int failures = 0;
 
     always #(CLK_PERIOD_NS / 2) clk = ~clk;
@@ -52,6 +55,9 @@
         .cap_rst_n(cap_rst_n),
         .cap_in(104'd0),
         .cap_out(cap_out),
+        .mbist_start(1'b0),
+        .mbist_done(mbist_done),
+        .mbist_fail(mbist_fail),
         .scan_en(1'b0),
         .test_mode(1'b0),
         .scan_in(20'd0),
@@ -73,6 +79,11 @@
             .clock(clk), .enable(checking), .value(lane_valid[lane]), .unknown(unknown[12 + lane]));
     end
 
+    known_check #(.NAME("mbist_done")) u_mbist_done (
+        .clock(clk), .enable(checking), .value(mbist_done), .unknown(mbist_unknown[0]));
+    known_check #(.NAME("mbist_fail"), .WIDTH(5)) u_mbist_fail (
+        .clock(clk), .enable(checking), .value(mbist_fail), .unknown(mbist_unknown[1]));
+
     int cap_unknown;
     known_check #(.NAME("cap_out"), .WIDTH(104)) u_cap_out (
         .clock(cap_clk), .enable(cap_checking), .value(cap_out), .unknown(cap_unknown));
@@ -139,7 +150,7 @@
         foreach (unknown[index]) begin
             failures += unknown[index];
         end
-        failures += cap_unknown;
+        failures += cap_unknown + mbist_unknown[0] + mbist_unknown[1];
         if (failures != 0) begin
             $error("mawenzi_icf reset: %0d unknown or nonzero output samples after reset", failures);
             $display("RESET FAIL");
diff -ruN a/tests/gate/mawenzi_icf_scan_tb.sv b/tests/gate/mawenzi_icf_scan_tb.sv
--- a/tests/gate/mawenzi_icf_scan_tb.sv
+++ b/tests/gate/mawenzi_icf_scan_tb.sv
@@ -54,6 +54,7 @@
         .cap_rst_n(cap_rst_n),
         .cap_in(104'd0),
         .cap_out(cap_out),
+        .mbist_start(1'b0),
         .scan_en(scan_en),
         .test_mode(test_mode),
         .scan_in(scan_in),
