diff --git a/rtl/icf_ctx_router.sv b/rtl/icf_ctx_router.sv
index 009b9f2..b878268 100644
--- a/rtl/icf_ctx_router.sv
+++ b/rtl/icf_ctx_router.sv
@@ -5,6 +5,7 @@ module icf_ctx_router (
   input  logic             rst_n,
   input  logic             scan_en,
   input  logic             test_mode,
+  input  logic             test_hold,
 
   // Input streams
   input  logic [3:0]       eq_valid,
@@ -78,12 +79,24 @@ module icf_ctx_router (
   logic [3:0]             lane_load;
   logic [3:0][1:0]        last_grant_q;
 
+  // Ignore the inputs while the memory test holds the block
+  logic [3:0] word_valid_muxed;
+
+  for (genvar i = 0; i < 4; i++) begin : g_valid_mux
+    icf_test_mux u_mux (
+      .function_in (eq_valid[i]),
+      .test_in     (1'b0),
+      .select      (test_hold),
+      .out         (word_valid_muxed[i])
+    );
+  end
+
   // Register input words at the pins
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       word_valid <= '0;
     end else begin
-      word_valid <= eq_valid;
+      word_valid <= word_valid_muxed;
     end
   end
 
diff --git a/rtl/icf_ctx_sched.sv b/rtl/icf_ctx_sched.sv
index cedebb2..d2e430a 100644
--- a/rtl/icf_ctx_sched.sv
+++ b/rtl/icf_ctx_sched.sv
@@ -5,6 +5,7 @@ module icf_ctx_sched #(
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_hold,
   input  logic        in_valid,
   input  logic [31:0] in_data,
   output logic        in_ready,
@@ -552,6 +553,16 @@ module icf_ctx_sched #(
     end
   end
 
+  // Start nothing while the memory test holds the lane
+  logic issue_start_muxed;
+
+  icf_test_mux u_start_mux (
+    .function_in (start_select),
+    .test_in     (1'b0),
+    .select      (test_hold),
+    .out         (issue_start_muxed)
+  );
+
   // Register the issue. A start takes a clear carried by an uncancelled symbol
   // before it.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -568,7 +579,7 @@ module icf_ctx_sched #(
       issue_step <= '0;
     end else begin
       issue_valid <= start_select || uncancelled_issue;
-      issue_start <= start_select;
+      issue_start <= issue_start_muxed;
       issue_marker <= marker_issue;
       if (start_select || uncancelled_issue) begin
         issue_ctx <= select_ctx;
@@ -604,11 +615,21 @@ module icf_ctx_sched #(
   assign narrow_room = {1'b0, narrow_count_next} + {5'd0, accepted} < 6'(NARROW_DEPTH);
   assign ready_next = narrow_room && slot_room == '1;
 
+  // Take no word while the memory test holds the lane
+  logic in_ready_muxed;
+
+  icf_test_mux u_ready_mux (
+    .function_in (ready_next),
+    .test_in     (1'b0),
+    .select      (test_hold),
+    .out         (in_ready_muxed)
+  );
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       in_ready <= 1'b0;
     end else begin
-      in_ready <= ready_next;
+      in_ready <= in_ready_muxed;
     end
   end
 
diff --git a/rtl/icf_err_stats.sv b/rtl/icf_err_stats.sv
index 87ebd98..e4edaea 100644
--- a/rtl/icf_err_stats.sv
+++ b/rtl/icf_err_stats.sv
@@ -27,7 +27,17 @@ module icf_err_stats (
   // Statistics and status words to the merge
   output logic [3:0]       offer_valid,
   output logic [3:0][39:0] offer_data,
-  input  logic [3:0]       offer_take
+  input  logic [3:0]       offer_take,
+
+  // Memory test commands, and the read register's word
+  input  logic             test_hold,
+  input  logic             test_active,
+  input  logic             test_read_enable,
+  input  logic [7:0]       test_read_address,
+  input  logic             test_write_enable,
+  input  logic [7:0]       test_write_address,
+  input  logic [30:0]      test_write_word,
+  output logic [31:0]      test_read_data
 );
 
   localparam logic [1:0]  KIND_STATS   = 2'd1;
@@ -113,7 +123,8 @@ module icf_err_stats (
   logic [3:0][39:0]       output_word;
 
   // Gate the datapath registers while the unit is idle
-  assign gate_enable = (|held_valid_q) || a_update_q || a_readout_q || b_update_q || b_readout_q || c_update_q || c_readout_q || d_update_q || phase_q != IDLE;
+  assign gate_enable = (|held_valid_q) || a_update_q || a_readout_q || b_update_q || b_readout_q || c_update_q || c_readout_q || d_update_q || phase_q != IDLE
+                    || test_active;
 
   icf_clock_gate u_gate (
     .clk       (clk),
@@ -227,6 +238,23 @@ module icf_err_stats (
 
   assign readout_load = phase_q == READ && !pick_any && !offer_valid[readout_context[6:5]] && !in_flight[readout_context[6:5]];
 
+  // Take the test read command at the read registers
+  logic [8:0] read_function;
+  logic [8:0] read_test;
+  logic [8:0] read_muxed;
+
+  assign read_function = {pick_any || readout_load, pick_any ? {interval_next, picked[28:22]} : {~interval_q, readout_context}};
+  assign read_test = {test_read_enable, test_read_address};
+
+  for (genvar b = 0; b < 9; b++) begin : g_read_mux
+    icf_test_mux u_mux (
+      .function_in (read_function[b]),
+      .test_in     (read_test[b]),
+      .select      (test_active),
+      .out         (read_muxed[b])
+    );
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       last_pick_q <= '0;
@@ -237,24 +265,24 @@ module icf_err_stats (
       if (pick_any) begin
         last_pick_q <= pick;
       end
-      read_enable_q <= pick_any || readout_load;
+      read_enable_q <= read_muxed[8];
       a_update_q <= pick_any;
       a_readout_q <= readout_load;
     end
   end
 
   always_ff @(posedge gated_clk) begin
-    read_address_q <= pick_any ? {interval_next, picked[28:22]} : {~interval_q, readout_context};
+    read_address_q <= read_muxed[7:0];
     a_soft_i_q <= picked[21:11];
     a_soft_q_q <= picked[10:0];
   end
 
   icf_sram_2p256x32 u_stats_ram (
     .clk     (clk),
-    .rd_en   (read_enable_q),
+    .rd_en   (read_enable_q && !scan_en),
     .rd_addr (read_address_q),
     .rd_data (read_data),
-    .wr_en   (c_update_q),
+    .wr_en   (c_update_q && !scan_en),
     .wr_addr (c_address_q),
     .wr_data ({1'b0, sum})
   );
@@ -264,6 +292,41 @@ module icf_err_stats (
   assign square_q = $signed(a_soft_q_q) * $signed(a_soft_q_q);
   assign energy = {1'b0, b_square_i_q} + {1'b0, b_square_q_q};
 
+  // Take the test write command one register before the write pins
+  logic [8:0] write_function;
+  logic [8:0] write_test;
+  logic [8:0] write_muxed;
+
+  assign write_function = {a_update_q, read_address_q};
+  assign write_test = {test_write_enable, test_write_address};
+
+  for (genvar b = 0; b < 9; b++) begin : g_write_mux
+    icf_test_mux u_mux (
+      .function_in (write_function[b]),
+      .test_in     (write_test[b]),
+      .select      (test_active),
+      .out         (write_muxed[b])
+    );
+  end
+
+  // Pass the test word through the saturating sum unchanged, by forwarding
+  // it with zero power
+  logic [49:0] sum_function;
+  logic [49:0] sum_test;
+  logic [49:0] sum_muxed;
+
+  assign sum_function = {sum, c_update_q && c_address_q == b_address_q, 18'(energy >> 4)};
+  assign sum_test = {test_write_word, 1'b1, 18'd0};
+
+  for (genvar b = 0; b < 50; b++) begin : g_sum_mux
+    icf_test_mux u_mux (
+      .function_in (sum_function[b]),
+      .test_in     (sum_test[b]),
+      .select      (test_active),
+      .out         (sum_muxed[b])
+    );
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       b_update_q <= 1'b0;
@@ -272,7 +335,7 @@ module icf_err_stats (
       c_readout_q <= 1'b0;
       d_update_q <= 1'b0;
     end else begin
-      b_update_q <= a_update_q;
+      b_update_q <= write_muxed[8];
       b_readout_q <= a_readout_q;
       c_update_q <= b_update_q;
       c_readout_q <= b_readout_q;
@@ -282,20 +345,22 @@ module icf_err_stats (
 
   // Match the two writes still in flight
   always_ff @(posedge gated_clk) begin
-    b_address_q <= read_address_q;
+    b_address_q <= write_muxed[7:0];
     b_square_i_q <= square_i;
     b_square_q_q <= square_q;
     read_data_q <= read_data;
     c_address_q <= b_address_q;
-    c_power_q <= 18'(energy >> 4);
+    c_power_q <= sum_muxed[17:0];
     c_word_valid_q <= word_valid_q[b_address_q[7]][b_address_q[6:0]];
-    c_forward_d_q <= c_update_q && c_address_q == b_address_q;
+    c_forward_d_q <= sum_muxed[18];
     c_forward_e_q <= d_update_q && d_address_q == b_address_q;
     d_address_q <= c_address_q;
-    d_sum_q <= sum;
+    d_sum_q <= sum_muxed[49:19];
     e_sum_q <= d_sum_q;
   end
 
+  assign test_read_data = read_data_q;
+
   // Add with saturation
   always_comb begin
     if (c_forward_d_q) begin
@@ -418,11 +483,23 @@ module icf_err_stats (
     assign offer_data[s] = word_q;
   end
 
+  // Offer no word while the memory test holds the block
+  logic [3:0] offer_valid_muxed;
+
+  for (genvar s = 0; s < 4; s++) begin : g_offer_mux
+    icf_test_mux u_mux (
+      .function_in (output_push[s] || (offer_valid[s] && !offer_take[s])),
+      .test_in     (1'b0),
+      .select      (test_hold),
+      .out         (offer_valid_muxed[s])
+    );
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       offer_valid <= '0;
     end else begin
-      offer_valid <= output_push | (offer_valid & ~offer_take);
+      offer_valid <= offer_valid_muxed;
     end
   end
 
@@ -433,10 +510,10 @@ module icf_err_stats (
 
   // A word waiting for the merge is never overwritten
   for (genvar s = 0; s < 4; s++) begin : gen_output_check
-    assert property (@(posedge clk) disable iff (!rst_n) !(output_push[s] && offer_valid[s]));
+    assert property (@(posedge clk) disable iff (!rst_n || test_hold) !(output_push[s] && offer_valid[s]));
   end
 
   // A read-out read never meets a write of its word
-  assert property (@(posedge clk) disable iff (!rst_n) !(a_readout_q && c_update_q && read_address_q == c_address_q));
+  assert property (@(posedge clk) disable iff (!rst_n || test_hold) !(a_readout_q && c_update_q && read_address_q == c_address_q));
 
 endmodule
diff --git a/rtl/icf_lane.sv b/rtl/icf_lane.sv
index 8eef4a9..d02b761 100644
--- a/rtl/icf_lane.sv
+++ b/rtl/icf_lane.sv
@@ -17,6 +17,9 @@ module icf_lane #(
   output logic        in_ready,
   output logic        out_valid,
   output logic [39:0] out_data,
+  input  logic        mbist_start,
+  output logic        mbist_done,
+  output logic        mbist_fail,
   input  logic        scan_en,
   input  logic        test_mode,
   // Scan chains are stitched after placement.
@@ -51,6 +54,42 @@ module icf_lane #(
     .rst_n_out (lane_rst_n)
   );
 
+  // Memory test of the lane's four macros. With one unit the address takes
+  // the pass bit, and the two pass memories are tested in turn.
+  localparam int TEST_ADDRESS_BITS = (STAGE_UNITS == 2) ? 8 : 9;
+
+  logic                         test_hold;
+  logic                         test_active;
+  logic                         test_read_enable;
+  logic [TEST_ADDRESS_BITS-1:0] test_read_address;
+  logic                         test_write_enable;
+  logic [TEST_ADDRESS_BITS-1:0] test_write_address;
+  logic [31:0]                  test_write_word;
+  logic [3:0][31:0]             test_read_data;
+
+  // The lane's start register drives no other level.
+  /* verilator lint_off PINCONNECTEMPTY */
+  icf_mbist #(
+    .MACROS       (4),
+    .ADDRESS_BITS (TEST_ADDRESS_BITS)
+  ) u_mbist (
+    .clk           (clk),
+    .rst_n         (lane_rst_n),
+    .start         (mbist_start),
+    .start_out     (),
+    .hold          (test_hold),
+    .active        (test_active),
+    .write_enable  (test_write_enable),
+    .write_address (test_write_address),
+    .write_word    (test_write_word),
+    .read_enable   (test_read_enable),
+    .read_address  (test_read_address),
+    .read_data     (test_read_data),
+    .done          (mbist_done),
+    .fail          (mbist_fail)
+  );
+  /* verilator lint_on PINCONNECTEMPTY */
+
   // Scheduler
   logic        issue_valid;
   logic        issue_start;
@@ -68,6 +107,7 @@ module icf_lane #(
   ) u_sched (
     .clk          (clk),
     .rst_n        (lane_rst_n),
+    .test_hold    (test_hold),
     .in_valid     (in_valid),
     .in_data      (in_data),
     .in_ready     (in_ready),
@@ -93,6 +133,7 @@ module icf_lane #(
   icf_slicer u_slicer (
     .clk          (clk),
     .rst_n        (lane_rst_n),
+    .test_hold    (test_hold),
     .issue_valid  (issue_valid),
     .issue_start  (issue_start),
     .issue_marker (issue_marker),
@@ -141,6 +182,7 @@ module icf_lane #(
   logic [3:0]         su0_term_stage;
   logic signed [13:0] su0_term_i;
   logic signed [13:0] su0_term_q;
+  logic [63:0]        su0_read_data [UNIT_PASSES];
 
   icf_stage_unit #(
     .FIRST_PASS (0),
@@ -170,9 +212,19 @@ module icf_lane #(
     .term_stage  (su0_term_stage),
     .term_ctx    (su0_term_ctx),
     .term_i      (su0_term_i),
-    .term_q      (su0_term_q)
+    .term_q      (su0_term_q),
+    .test_active        (test_active),
+    .test_read_enable   (test_read_enable),
+    .test_read_address  (test_read_address),
+    .test_write_enable  (test_write_enable),
+    .test_write_address (test_write_address),
+    .test_write_word    (test_write_word),
+    .test_read_data     (su0_read_data)
   );
 
+  assign test_read_data[0] = su0_read_data[0][63:32];
+  assign test_read_data[1] = su0_read_data[0][31:0];
+
   // Steer the terms of stages 9 to 16 to the accumulator's last port
   logic               last_valid;
   logic [3:0]         last_stage;
@@ -182,6 +234,8 @@ module icf_lane #(
 
   if (STAGE_UNITS == 2) begin : g_second
     // Unit 1 is the last in the chain and hands nothing on.
+    logic [63:0] su1_read_data [1];
+
     /* verilator lint_off PINCONNECTEMPTY */
     icf_stage_unit #(
       .FIRST_PASS (1),
@@ -211,21 +265,34 @@ module icf_lane #(
       .term_stage  (last_stage),
       .term_ctx    (last_ctx),
       .term_i      (last_i),
-      .term_q      (last_q)
+      .term_q      (last_q),
+      .test_active        (test_active),
+      .test_read_enable   (test_read_enable),
+      .test_read_address  (test_read_address),
+      .test_write_enable  (test_write_enable),
+      .test_write_address (test_write_address),
+      .test_write_word    (test_write_word),
+      .test_read_data     (su1_read_data)
     );
     /* verilator lint_on PINCONNECTEMPTY */
+
+    assign test_read_data[2] = su1_read_data[0][63:32];
+    assign test_read_data[3] = su1_read_data[0][31:0];
   end else begin : g_single
     assign last_valid = su0_term_valid && su0_term_stage[3];
     assign last_stage = su0_term_stage;
     assign last_ctx = su0_term_ctx;
     assign last_i = su0_term_i;
     assign last_q = su0_term_q;
+    assign test_read_data[2] = su0_read_data[UNIT_PASSES-1][63:32];
+    assign test_read_data[3] = su0_read_data[UNIT_PASSES-1][31:0];
   end
 
   // Prediction accumulator
   icf_pred_acc u_pred (
     .clk         (clk),
     .rst_n       (lane_rst_n),
+    .test_hold   (test_hold),
     .first_valid (su0_term_valid && !su0_term_stage[3]),
     .first_stage (su0_term_stage[2:0]),
     .first_i     (su0_term_i),
@@ -250,7 +317,7 @@ module icf_lane #(
   // Check the last term against its start, stored at the end of that clock
   // The check looks back from the term, because a reset inside the window
   // clears the pipeline and leaves an earlier start without its term.
-  assert property (@(posedge clk) disable iff (!lane_rst_n)
+  assert property (@(posedge clk) disable iff (!lane_rst_n || test_hold)
     last_valid && last_stage == 4'd15 |-> $past(issue_start, PREDICTION) && last_ctx == $past(issue_ctx, PREDICTION));
   /* verilator lint_on TICKCOUNT */
 
diff --git a/rtl/icf_mbist.sv b/rtl/icf_mbist.sv
new file mode 100644
index 0000000..8cc220b
--- /dev/null
+++ b/rtl/icf_mbist.sv
@@ -0,0 +1,262 @@
+// Memory test controller
+
+module icf_mbist #(
+  parameter int          MACROS = 4,
+  parameter int          ADDRESS_BITS = 8,
+  parameter int          WORD_DELAY = 0,
+  parameter logic [31:0] ZERO_BITS = '0
+) (
+  input  logic                    clk,
+  input  logic                    rst_n,
+  input  logic                    start,
+  output logic                    start_out,
+  output logic                    hold,
+  output logic                    active,
+  output logic                    write_enable,
+  output logic [ADDRESS_BITS-1:0] write_address,
+  output logic [31:0]             write_word,
+  output logic                    read_enable,
+  output logic [ADDRESS_BITS-1:0] read_address,
+  input  logic [MACROS-1:0][31:0] read_data,
+  output logic                    done,
+  output logic                    fail
+);
+
+  // March elements
+  localparam logic [2:0] M0 = 3'd0;
+  localparam logic [2:0] M1 = 3'd1;
+  localparam logic [2:0] M2 = 3'd2;
+  localparam logic [2:0] M3 = 3'd3;
+  localparam logic [2:0] M4 = 3'd4;
+  localparam logic [2:0] M5 = 3'd5;
+  localparam logic [2:0] M6 = 3'd6;
+  localparam logic [2:0] IDLE = 3'd7;
+
+  // Stages from the write command to the read register
+  localparam int CHECK = 5;
+
+  // Address bits above the macro's own select a group of macros
+  localparam int GROUP_BITS = ADDRESS_BITS - 8;
+  localparam int GROUP_MACROS = MACROS >> GROUP_BITS;
+
+  // Register the start and hold off the function from its first 1
+  logic start_q;
+  logic start_previous_q;
+  logic hold_q;
+  logic rise;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      start_q <= 1'b0;
+      start_previous_q <= 1'b0;
+      hold_q <= 1'b0;
+    end else begin
+      start_q <= start;
+      start_previous_q <= start_q;
+      hold_q <= hold_q || start_q;
+    end
+  end
+
+  assign rise = start_q && !start_previous_q;
+  assign start_out = start_q;
+  assign hold = start_q || hold_q;
+
+  // Step through the elements of both backgrounds. In M5 the address is the
+  // write address, one below the read address, and the phase marks the
+  // clocks after the first. The address stays put at the end of M2, where
+  // M3 starts.
+  logic                    background;
+  logic [2:0]              element;
+  logic                    phase;
+  logic [ADDRESS_BITS-1:0] address;
+  logic                    paired;
+  logic                    down;
+  logic                    element_end;
+
+  assign paired = element == M1 || element == M2 || element == M3 || element == M4;
+  assign down = element == M3 || element == M4;
+  assign element_end = (down ? address == '0 : address == '1) && (phase || element == M0 || element == M6);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      background <= 1'b0;
+      element <= IDLE;
+      phase <= 1'b0;
+      address <= '0;
+    end else if (!start_q) begin
+      element <= IDLE;
+    end else if (rise) begin
+      background <= 1'b0;
+      element <= M0;
+      phase <= 1'b0;
+      address <= '0;
+    end else if (element != IDLE) begin
+      if (paired) begin
+        phase <= !phase;
+      end else if (element == M5) begin
+        phase <= !element_end;
+      end
+      if ((!paired || phase) && !(element == M2 && element_end)) begin
+        address <= down ? address - ADDRESS_BITS'(1) : address + ADDRESS_BITS'(1);
+      end
+      if (element_end) begin
+        if (element != M6) begin
+          element <= element + 3'd1;
+        end else if (!background) begin
+          background <= 1'b1;
+          element <= M0;
+        end else begin
+          element <= IDLE;
+        end
+      end
+    end
+  end
+
+  // Decode the access. Odd elements write 1 and read 0.
+  logic write_here;
+  logic read_here;
+  logic read_bit0;
+
+  assign write_here = element == M0 || ((paired || element == M5) && phase);
+  assign read_here = (paired && !phase) || (element == M5 && !element_end) || element == M6;
+  assign read_bit0 = (element == M5) ? !address[0] : address[0];
+
+  // Register the commands. The read address of M5 is the next write address.
+  logic word_even;
+  logic word_odd;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      write_enable <= 1'b0;
+      write_address <= '0;
+      word_even <= 1'b0;
+      word_odd <= 1'b0;
+      read_address <= '0;
+    end else begin
+      write_enable <= write_here;
+      write_address <= address;
+      word_even <= (background && address[0]) ^ element[0];
+      word_odd <= (background && !address[0]) ^ element[0];
+      read_address <= (element == M5) ? address : write_address;
+    end
+  end
+
+  // Carry each read to its compare, dropping reads left by a stopped test
+  logic [CHECK:1] read_valid;
+  logic [CHECK:1] expect_even;
+  logic [CHECK:1] expect_odd;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_valid <= '0;
+      expect_even <= '0;
+      expect_odd <= '0;
+    end else begin
+      read_valid <= {read_valid[CHECK-1:1] & {(CHECK-1){!rise}}, read_here};
+      expect_even <= {expect_even[CHECK-1:1], (background && read_bit0) ^ !element[0]};
+      expect_odd <= {expect_odd[CHECK-1:1], (background && !read_bit0) ^ !element[0]};
+    end
+  end
+
+  // Drop the read command as soon as the start falls. A read left in a stage
+  // unit's read registers would run on through its stages and into the next
+  // unit after the test.
+  assign read_enable = read_valid[2] && start_q;
+
+  // Delay the word to a data register one clock after the address
+  logic word_even_out;
+  logic word_odd_out;
+
+  if (WORD_DELAY == 0) begin : g_word
+    assign word_even_out = word_even;
+    assign word_odd_out = word_odd;
+  end else begin : g_late_word
+    logic word_even_late;
+    logic word_odd_late;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        word_even_late <= 1'b0;
+        word_odd_late <= 1'b0;
+      end else begin
+        word_even_late <= word_even;
+        word_odd_late <= word_odd;
+      end
+    end
+
+    assign word_even_out = word_even_late;
+    assign word_odd_out = word_odd_late;
+  end
+
+  // Expand the even and odd bits
+  logic [31:0] expected;
+
+  for (genvar b = 0; b < 32; b++) begin : g_bit
+    assign write_word[b] = !ZERO_BITS[b] && ((b % 2 == 1) ? word_odd_out : word_even_out);
+    assign expected[b] = !ZERO_BITS[b] && ((b % 2 == 1) ? expect_odd[CHECK] : expect_even[CHECK]);
+  end
+
+  // Pick the macros that each read addresses
+  logic [MACROS-1:0] compared;
+
+  if (GROUP_BITS == 0) begin : g_all
+    assign compared = '1;
+  end else begin : g_group
+    logic [GROUP_BITS-1:0] group [3:CHECK];
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        for (int stage = 3; stage <= CHECK; stage++) begin
+          group[stage] <= '0;
+        end
+      end else begin
+        group[3] <= read_address[ADDRESS_BITS-1:8];
+        for (int stage = 4; stage <= CHECK; stage++) begin
+          group[stage] <= group[stage-1];
+        end
+      end
+    end
+
+    for (genvar m = 0; m < MACROS; m++) begin : g_macro
+      assign compared[m] = group[CHECK] == GROUP_BITS'(m / GROUP_MACROS);
+    end
+  end
+
+  // Track the test and its end
+  logic busy;
+  logic finish;
+
+  assign busy = element != IDLE || read_valid[CHECK-1:1] != '0;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      active <= 1'b0;
+      finish <= 1'b0;
+      done <= 1'b0;
+    end else begin
+      active <= start_q && (rise || (active && busy));
+      finish <= start_q && active && !busy;
+      done <= start_q && (done || finish);
+    end
+  end
+
+  // Compare each read word and keep the flags
+  logic [MACROS-1:0] flag;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      flag <= '0;
+      fail <= 1'b0;
+    end else begin
+      for (int m = 0; m < MACROS; m++) begin
+        if (rise) begin
+          flag[m] <= 1'b0;
+        end else if (active && read_valid[CHECK] && compared[m] && read_data[m] != expected) begin
+          flag[m] <= 1'b1;
+        end
+      end
+      fail <= !rise && flag != '0;
+    end
+  end
+
+endmodule
diff --git a/rtl/icf_out_merge.sv b/rtl/icf_out_merge.sv
index 152d10e..0ac684f 100644
--- a/rtl/icf_out_merge.sv
+++ b/rtl/icf_out_merge.sv
@@ -3,6 +3,7 @@
 module icf_out_merge (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             test_hold,
 
   // Lane outputs
   input  logic [3:0]       lane_valid,
@@ -58,12 +59,25 @@ module icf_out_merge (
     end
   end
 
+  // Take no lane word while the memory test holds the block, so that no
+  // decision leaves and the output words stay zero
+  logic [3:0] lane_valid_muxed;
+
+  for (genvar l = 0; l < 4; l++) begin : g_valid_mux
+    icf_test_mux u_mux (
+      .function_in (lane_valid[l]),
+      .test_in     (1'b0),
+      .select      (test_hold),
+      .out         (lane_valid_muxed[l])
+    );
+  end
+
   // Register lane outputs at the pins
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       lane_valid_q <= '0;
     end else begin
-      lane_valid_q <= lane_valid;
+      lane_valid_q <= lane_valid_muxed;
     end
   end
 
diff --git a/rtl/icf_pred_acc.sv b/rtl/icf_pred_acc.sv
index 5f92fc7..9caa59c 100644
--- a/rtl/icf_pred_acc.sv
+++ b/rtl/icf_pred_acc.sv
@@ -3,6 +3,7 @@
 module icf_pred_acc (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               test_hold,
 
   // Terms of stage unit 0
   input  logic               first_valid,
@@ -78,7 +79,7 @@ module icf_pred_acc (
   assign read_q = prediction[read_ctx][11:0];
 
   // Check that unit 1 follows unit 0 by eight clocks
-  assert property (@(posedge clk) disable iff (!rst_n)
+  assert property (@(posedge clk) disable iff (!rst_n || test_hold)
     last_valid && last_stage == 3'd0 |-> $past(first_valid) && $past(first_stage) == 3'd7);
 
 endmodule
diff --git a/rtl/icf_slicer.sv b/rtl/icf_slicer.sv
index 1704e3d..51eadea 100644
--- a/rtl/icf_slicer.sv
+++ b/rtl/icf_slicer.sv
@@ -3,6 +3,7 @@
 module icf_slicer (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_hold,
   input  logic        issue_valid,
   input  logic        issue_start,
   input  logic        issue_marker,
@@ -233,6 +234,16 @@ module icf_slicer (
   logic [11:0] delayed_i;
   logic [11:0] delayed_q;
 
+  // Send no word while the memory test holds the lane
+  logic out_valid_muxed;
+
+  icf_test_mux u_valid_mux (
+    .function_in (corrected_valid || corrected_marker),
+    .test_in     (1'b0),
+    .select      (test_hold),
+    .out         (out_valid_muxed)
+  );
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       out_valid <= 1'b0;
@@ -244,7 +255,7 @@ module icf_slicer (
       delayed_i <= '0;
       delayed_q <= '0;
     end else begin
-      out_valid <= corrected_valid || corrected_marker;
+      out_valid <= out_valid_muxed;
       decided_valid <= corrected_start;
       if (corrected_valid) begin
         out_data <= {corrected_start ? KIND_DECISION : KIND_UNCANCELLED, 2'b00, corrected_ctx,
diff --git a/rtl/icf_stage_unit.sv b/rtl/icf_stage_unit.sv
index bc35306..4325d17 100644
--- a/rtl/icf_stage_unit.sv
+++ b/rtl/icf_stage_unit.sv
@@ -39,7 +39,16 @@ module icf_stage_unit #(
   output logic [3:0]         term_stage,
   output logic [4:0]         term_ctx,
   output logic signed [13:0] term_i,
-  output logic signed [13:0] term_q
+  output logic signed [13:0] term_q,
+
+  // Memory test commands, and the read registers' words
+  input  logic               test_active,
+  input  logic               test_read_enable,
+  input  logic [PASSES+6:0]  test_read_address,
+  input  logic               test_write_enable,
+  input  logic [PASSES+6:0]  test_write_address,
+  input  logic [31:0]        test_write_word,
+  output logic [63:0]        test_read_data [PASSES]
 );
 
   // Clocks after the read clock of a stage
@@ -118,6 +127,40 @@ module icf_stage_unit #(
   assign lookup_clear = read_busy ? read_clear : start_clear;
   assign lookup_step = read_busy ? read_step : start_step;
 
+  // Take the test read command at the read registers
+  logic [STAGE_BITS+5:0] read_function;
+  logic [STAGE_BITS+5:0] read_test;
+  logic [STAGE_BITS+5:0] read_muxed;
+
+  assign read_function = {lookup_valid && lookup_stage != LAST_STAGE, lookup_stage + STAGE_BITS'(1), lookup_ctx};
+  assign read_test = {test_read_enable, test_read_address};
+
+  for (genvar b = 0; b <= STAGE_BITS + 5; b++) begin : g_read_mux
+    icf_test_mux u_mux (
+      .function_in (read_function[b]),
+      .test_in     (read_test[b]),
+      .select      (test_active),
+      .out         (read_muxed[b])
+    );
+  end
+
+  // Start nothing in the next unit while the test reads
+  logic next_valid_function;
+  logic next_valid_muxed;
+
+  assign next_valid_function = lookup_valid && lookup_stage == LAST_STAGE;
+
+  if (FIRST_PASS == 0) begin : g_next_mux
+    icf_test_mux u_mux (
+      .function_in (next_valid_function),
+      .test_in     (1'b0),
+      .select      (test_active),
+      .out         (next_valid_muxed)
+    );
+  end else begin : g_next
+    assign next_valid_muxed = next_valid_function;
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_busy <= 1'b0;
@@ -130,12 +173,12 @@ module icf_stage_unit #(
       next_clear <= 1'b0;
       next_step <= 3'd0;
     end else begin
-      read_busy <= lookup_valid && lookup_stage != LAST_STAGE;
-      read_stage <= lookup_stage + STAGE_BITS'(1);
-      read_ctx <= lookup_ctx;
+      read_busy <= read_muxed[STAGE_BITS+5];
+      read_stage <= read_muxed[STAGE_BITS+4:5];
+      read_ctx <= read_muxed[4:0];
       read_clear <= lookup_clear;
       read_step <= lookup_step;
-      next_valid <= lookup_valid && lookup_stage == LAST_STAGE;
+      next_valid <= next_valid_muxed;
       next_ctx <= lookup_ctx;
       next_clear <= lookup_clear;
       next_step <= lookup_step;
@@ -153,6 +196,23 @@ module icf_stage_unit #(
   logic [LAST_PASS:FIRST_PASS] read_pick;
   logic [2:0]                  pipe_step [1:EARLY];
 
+  // Take the test write command one register before the write registers
+  logic [STAGE_BITS+5:0] write_function;
+  logic [STAGE_BITS+5:0] write_test;
+  logic [STAGE_BITS+5:0] write_muxed;
+
+  assign write_function = {pipe_valid[WRITE-2], pipe_stage[WRITE-2], pipe_ctx[WRITE-2]};
+  assign write_test = {test_write_enable, test_write_address};
+
+  for (genvar b = 0; b <= STAGE_BITS + 5; b++) begin : g_write_mux
+    icf_test_mux u_mux (
+      .function_in (write_function[b]),
+      .test_in     (write_test[b]),
+      .select      (test_active),
+      .out         (write_muxed[b])
+    );
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       pipe_valid <= '0;
@@ -183,6 +243,11 @@ module icf_stage_unit #(
       for (int delay = 2; delay <= EARLY; delay++) begin
         pipe_step[delay] <= pipe_step[delay-1];
       end
+
+      // Load the write command into stage 7
+      pipe_valid[WRITE-1] <= write_muxed[STAGE_BITS+5];
+      pipe_stage[WRITE-1] <= write_muxed[STAGE_BITS+4:5];
+      pipe_ctx[WRITE-1] <= write_muxed[4:0];
     end
   end
 
@@ -191,7 +256,7 @@ module icf_stage_unit #(
 
   icf_clock_gate u_gate (
     .clk       (clk),
-    .enable    (|pipe_valid[UPDATE:1]),
+    .enable    (|pipe_valid[UPDATE:1] || test_active),
     .scan_en   (scan_en),
     .test_mode (test_mode),
     .gclk      (pipe_clk)
@@ -212,10 +277,10 @@ module icf_stage_unit #(
     .USED (FIRST_PASS == 0)
   ) u_mem0 (
     .clk     (clk),
-    .rd_en   (lookup_valid && !lookup_pass),
+    .rd_en   (lookup_valid && !lookup_pass && !scan_en),
     .rd_addr ({lookup_stage[2:0], lookup_ctx}),
     .rd_data (mem_rd_data[0]),
-    .wr_en   (pipe_valid[WRITE] && !write_pass),
+    .wr_en   (pipe_valid[WRITE] && !write_pass && !scan_en),
     .wr_addr ({pipe_stage[WRITE][2:0], pipe_ctx[WRITE]}),
     .wr_data (mem_wr_data)
   );
@@ -224,10 +289,10 @@ module icf_stage_unit #(
     .USED (LAST_PASS == 1)
   ) u_mem1 (
     .clk     (clk),
-    .rd_en   (lookup_valid && lookup_pass),
+    .rd_en   (lookup_valid && lookup_pass && !scan_en),
     .rd_addr ({lookup_stage[2:0], lookup_ctx}),
     .rd_data (mem_rd_data[1]),
-    .wr_en   (pipe_valid[WRITE] && write_pass),
+    .wr_en   (pipe_valid[WRITE] && write_pass && !scan_en),
     .wr_addr ({pipe_stage[WRITE][2:0], pipe_ctx[WRITE]}),
     .wr_data (mem_wr_data)
   );
@@ -241,6 +306,10 @@ module icf_stage_unit #(
     end
   end
 
+  for (genvar pass = 0; pass < PASSES; pass++) begin : g_test_read
+    assign test_read_data[pass] = pin_data[FIRST_PASS + pass];
+  end
+
   // Take the word of the stage's pass, or zero on a clear
   logic        [63:0] stored;
   logic signed [15:0] k2_i;
@@ -366,16 +435,32 @@ module icf_stage_unit #(
   assign b_prev_i = pipe_first[BACKWARD] ? b_in_i : b_i;
   assign b_prev_q = pipe_first[BACKWARD] ? b_in_q : b_q;
 
+  // Clear the forward errors while the test writes, so that the gradient
+  // and the update are zero
+  logic [47:0] error_function;
+  logic [47:0] error_muxed;
+
+  assign error_function = {f_i, f_q, f5_prev_i, f5_prev_q};
+
+  for (genvar b = 0; b < 48; b++) begin : g_error_mux
+    icf_test_mux u_mux (
+      .function_in (error_function[b]),
+      .test_in     (1'b0),
+      .select      (test_active),
+      .out         (error_muxed[b])
+    );
+  end
+
   always_ff @(posedge pipe_clk) begin
     b_i <= clamp12(26'(bd5_i) + 26'(round15(back_re)));
     b_q <= clamp12(26'(bd5_q) + 26'(round15(back_im)));
     term_re <= 29'(k5_i) * 29'(b_prev_i) + 29'(k5_q) * 29'(b_prev_q);
     term_im <= 29'(k5_i) * 29'(b_prev_q) - 29'(k5_q) * 29'(b_prev_i);
     level6 <= log8(energy);
-    f6_prev_i <= f5_prev_i;
-    f6_prev_q <= f5_prev_q;
-    f6_i <= f_i;
-    f6_q <= f_q;
+    f6_prev_i <= error_muxed[23:12];
+    f6_prev_q <= error_muxed[11:0];
+    f6_i <= error_muxed[47:36];
+    f6_q <= error_muxed[35:24];
     bd6_i <= bd5_i;
     bd6_q <= bd5_q;
     bd6_new_i <= b_prev_i;
@@ -401,6 +486,23 @@ module icf_stage_unit #(
 
   assign level_change = $signed(10'(level6) - 10'(pw6)) >>> 3;
 
+  // Take the test word into the registers that pass it on unchanged
+  logic [63:0] word_function;
+  logic [63:0] word_test;
+  logic [63:0] word_muxed;
+
+  assign word_function = {k6_i, k6_q, bd6_new_i, bd6_new_q, 8'(10'(pw6) + level_change)};
+  assign word_test = {test_write_word, test_write_word};
+
+  for (genvar b = 0; b < 64; b++) begin : g_word_mux
+    icf_test_mux u_mux (
+      .function_in (word_function[b]),
+      .test_in     (word_test[b]),
+      .select      (test_active),
+      .out         (word_muxed[b])
+    );
+  end
+
   always_ff @(posedge pipe_clk) begin
     term_round_i <= round15(term_re);
     term_round_q <= round15(term_im);
@@ -408,11 +510,11 @@ module icf_stage_unit #(
       + 26'(b_i) * 26'(f6_prev_i) + 26'(b_q) * 26'(f6_prev_q);
     gradient_q <= 26'(f6_i) * 26'(bd6_q) - 26'(f6_q) * 26'(bd6_i)
       + 26'(b_q) * 26'(f6_prev_i) - 26'(b_i) * 26'(f6_prev_q);
-    pw7 <= 8'(10'(pw6) + level_change);
-    k7_i <= k6_i;
-    k7_q <= k6_q;
-    bd7_new_i <= bd6_new_i;
-    bd7_new_q <= bd6_new_q;
+    pw7 <= word_muxed[7:0];
+    k7_i <= word_muxed[63:48];
+    k7_q <= word_muxed[47:32];
+    bd7_new_i <= word_muxed[31:20];
+    bd7_new_q <= word_muxed[19:8];
     shift7 <= shift6;
   end
 
diff --git a/rtl/icf_test_mux.sv b/rtl/icf_test_mux.sv
new file mode 100644
index 0000000..9dd7898
--- /dev/null
+++ b/rtl/icf_test_mux.sv
@@ -0,0 +1,17 @@
+// Test multiplexer wrapper
+
+module icf_test_mux (
+  input  logic function_in,
+  input  logic test_in,
+  input  logic select,
+  output logic out
+);
+
+  sg13g2_mux2_1 u_cell (
+    .A0 (function_in),
+    .A1 (test_in),
+    .S  (select),
+    .X  (out)
+  );
+
+endmodule
diff --git a/rtl/mawenzi_icf.sv b/rtl/mawenzi_icf.sv
index 7180959..1665f93 100644
--- a/rtl/mawenzi_icf.sv
+++ b/rtl/mawenzi_icf.sv
@@ -22,6 +22,10 @@ module mawenzi_icf (
   output logic         dec3_valid,
   output logic [39:0]  dec3_data,
 
+  input  logic         mbist_start,
+  output logic         mbist_done,
+  output logic [4:0]   mbist_fail,
+
   input  logic         cap_clk,
   input  logic         cap_rst_n,
   input  logic [103:0] cap_in,
@@ -91,6 +95,19 @@ module mawenzi_icf (
   logic [3:0]       lane_out_valid;
   logic [3:0][39:0] lane_out_data;
 
+  logic             test_start;
+  logic             test_hold;
+  logic             test_active;
+  logic             test_read_enable;
+  logic [7:0]       test_read_address;
+  logic             test_write_enable;
+  logic [7:0]       test_write_address;
+  logic [31:0]      test_read_data;
+  logic             test_done;
+  logic             test_fail;
+  logic [3:0]       lane_done;
+  logic [3:0]       lane_fail;
+
   // Gather the streams
   assign eq_valid = {eq3_valid, eq2_valid, eq1_valid, eq0_valid};
   assign eq_data = {eq3_data, eq2_data, eq1_data, eq0_data};
@@ -119,11 +136,51 @@ module mawenzi_icf (
     .rst_n_out (core_rst_n)
   );
 
+  // Memory test of the statistics macro, which starts the lanes' tests
+  // Bit 31 of the statistics word is tied low at the data pin.
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [31:0]      test_write_word;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  icf_mbist #(
+    .MACROS       (1),
+    .ADDRESS_BITS (8),
+    .WORD_DELAY   (1),
+    .ZERO_BITS    (32'h8000_0000)
+  ) u_mbist (
+    .clk           (clk),
+    .rst_n         (core_rst_n),
+    .start         (mbist_start),
+    .start_out     (test_start),
+    .hold          (test_hold),
+    .active        (test_active),
+    .write_enable  (test_write_enable),
+    .write_address (test_write_address),
+    .write_word    (test_write_word),
+    .read_enable   (test_read_enable),
+    .read_address  (test_read_address),
+    .read_data     (test_read_data),
+    .done          (test_done),
+    .fail          (test_fail)
+  );
+
+  // Register the results of every level
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      mbist_done <= 1'b0;
+      mbist_fail <= '0;
+    end else begin
+      mbist_done <= test_done && lane_done == '1;
+      mbist_fail <= {test_fail, lane_fail};
+    end
+  end
+
   icf_ctx_router u_router (
     .clk              (clk),
     .rst_n            (core_rst_n),
     .scan_en          (scan_en),
     .test_mode        (test_mode),
+    .test_hold        (test_hold),
     .eq_valid         (eq_valid),
     .eq_data          (eq_data),
     .word_valid       (word_valid),
@@ -194,6 +251,9 @@ module mawenzi_icf (
     .in_ready  (lane_in_ready[0]),
     .out_valid (lane_out_valid[0]),
     .out_data  (lane_out_data[0]),
+    .mbist_start (test_start),
+    .mbist_done  (lane_done[0]),
+    .mbist_fail  (lane_fail[0]),
     .scan_en   (scan_en),
     .test_mode (test_mode),
     .scan_in   (scan_in[3:0]),
@@ -208,6 +268,9 @@ module mawenzi_icf (
     .in_ready  (lane_in_ready[1]),
     .out_valid (lane_out_valid[1]),
     .out_data  (lane_out_data[1]),
+    .mbist_start (test_start),
+    .mbist_done  (lane_done[1]),
+    .mbist_fail  (lane_fail[1]),
     .scan_en   (scan_en),
     .test_mode (test_mode),
     .scan_in   (scan_in[7:4]),
@@ -222,6 +285,9 @@ module mawenzi_icf (
     .in_ready  (lane_in_ready[2]),
     .out_valid (lane_out_valid[2]),
     .out_data  (lane_out_data[2]),
+    .mbist_start (test_start),
+    .mbist_done  (lane_done[2]),
+    .mbist_fail  (lane_fail[2]),
     .scan_en   (scan_en),
     .test_mode (test_mode),
     .scan_in   (scan_in[11:8]),
@@ -236,6 +302,9 @@ module mawenzi_icf (
     .in_ready  (lane_in_ready[3]),
     .out_valid (lane_out_valid[3]),
     .out_data  (lane_out_data[3]),
+    .mbist_start (test_start),
+    .mbist_done  (lane_done[3]),
+    .mbist_fail  (lane_fail[3]),
     .scan_en   (scan_en),
     .test_mode (test_mode),
     .scan_in   (scan_in[15:12]),
@@ -245,6 +314,7 @@ module mawenzi_icf (
   icf_out_merge u_merge (
     .clk                  (clk),
     .rst_n                (core_rst_n),
+    .test_hold            (test_hold),
     .lane_valid           (lane_out_valid),
     .lane_data            (lane_out_data),
     .reverse_write        (reverse_write),
@@ -281,7 +351,15 @@ module mawenzi_icf (
     .snapshot_count    (snapshot_count),
     .offer_valid       (offer_valid),
     .offer_data        (offer_data),
-    .offer_take        (offer_take)
+    .offer_take        (offer_take),
+    .test_hold         (test_hold),
+    .test_active       (test_active),
+    .test_read_enable  (test_read_enable),
+    .test_read_address (test_read_address),
+    .test_write_enable (test_write_enable),
+    .test_write_address (test_write_address),
+    .test_write_word   (test_write_word[30:0]),
+    .test_read_data    (test_read_data)
   );
 
   icf_capture_pipe u_capture (
