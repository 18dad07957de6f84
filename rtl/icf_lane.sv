// Canceller lane

// The block instantiates its lanes without overrides, because the lane is
// laid out and signed off with the parameters that it has there. Define
// ICF_STAGE_UNITS to build the variant.
`ifndef ICF_STAGE_UNITS
`define ICF_STAGE_UNITS 1
`endif

module icf_lane #(
  parameter int STAGE_UNITS = `ICF_STAGE_UNITS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [39:0] out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  // Scan chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // Clocks after the issue clock
  localparam int NOISE = 3;
  localparam int PREDICTION = 22;

  // Run both passes in one stage unit, or one pass in each of two
  localparam int UNIT_PASSES = 2 / STAGE_UNITS;

  if (STAGE_UNITS != 1 && STAGE_UNITS != 2) begin : g_units
    $fatal(1, "icf_lane takes STAGE_UNITS = 1 or 2");
  end

  assign scan_out = 4'd0;

  // Synchronize the reset, which also disables the assertions
  /* verilator lint_off SYNCASYNCNET */
  logic lane_rst_n;
  /* verilator lint_on SYNCASYNCNET */

  icf_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (lane_rst_n)
  );

  // Scheduler
  logic        issue_valid;
  logic        issue_start;
  logic        issue_marker;
  logic [4:0]  issue_ctx;
  logic        issue_clear;
  logic        issue_gap;
  logic [11:0] issue_i;
  logic [11:0] issue_q;
  logic [2:0]  issue_const;
  logic [2:0]  issue_step;

  icf_ctx_sched #(
    .STAGE_UNITS (STAGE_UNITS)
  ) u_sched (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .issue_valid  (issue_valid),
    .issue_start  (issue_start),
    .issue_marker (issue_marker),
    .issue_ctx    (issue_ctx),
    .issue_clear  (issue_clear),
    .issue_gap    (issue_gap),
    .issue_i      (issue_i),
    .issue_q      (issue_q),
    .issue_const  (issue_const),
    .issue_step   (issue_step)
  );

  // Slicer
  logic signed [11:0] pred_i;
  logic signed [11:0] pred_q;
  logic               noise_valid;
  logic signed [11:0] noise_i;
  logic signed [11:0] noise_q;

  icf_slicer u_slicer (
    .clk          (clk),
    .rst_n        (lane_rst_n),
    .issue_valid  (issue_valid),
    .issue_start  (issue_start),
    .issue_marker (issue_marker),
    .issue_ctx    (issue_ctx),
    .issue_clear  (issue_clear),
    .issue_gap    (issue_gap),
    .issue_i      (issue_i),
    .issue_q      (issue_q),
    .issue_const  (issue_const),
    .issue_step   (issue_step),
    .pred_i       (pred_i),
    .pred_q       (pred_q),
    .noise_valid  (noise_valid),
    .noise_i      (noise_i),
    .noise_q      (noise_q),
    .out_valid    (out_valid),
    .out_data     (out_data)
  );

  // Hold the noise sample for the first stage
  logic signed [11:0] noise_hold_i;
  logic signed [11:0] noise_hold_q;

  always_ff @(posedge clk) begin
    if (noise_valid) begin
      noise_hold_i <= noise_i;
      noise_hold_q <= noise_q;
    end
  end

  // Stage unit 0, stages 1 to 8 and with one unit also 9 to 16
  // With one unit the hand-off goes nowhere, and with two the terms of unit 0
  // need no context, because unit 1 stores the sum.
  /* verilator lint_off UNUSEDSIGNAL */
  logic               su0_next_valid;
  logic [4:0]         su0_next_ctx;
  logic               su0_next_clear;
  logic [2:0]         su0_next_step;
  logic signed [11:0] su0_f_i;
  logic signed [11:0] su0_f_q;
  logic signed [11:0] su0_b_i;
  logic signed [11:0] su0_b_q;
  logic [4:0]         su0_term_ctx;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               su0_term_valid;
  logic [3:0]         su0_term_stage;
  logic signed [13:0] su0_term_i;
  logic signed [13:0] su0_term_q;

  icf_stage_unit #(
    .FIRST_PASS (0),
    .PASSES     (UNIT_PASSES)
  ) u_su0 (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .start_valid (issue_start),
    .start_ctx   (issue_ctx),
    .start_clear (issue_clear),
    .start_step  (issue_step),
    .f_in_i      (noise_hold_i),
    .f_in_q      (noise_hold_q),
    .b_in_i      (noise_hold_i),
    .b_in_q      (noise_hold_q),
    .next_valid  (su0_next_valid),
    .next_ctx    (su0_next_ctx),
    .next_clear  (su0_next_clear),
    .next_step   (su0_next_step),
    .f_out_i     (su0_f_i),
    .f_out_q     (su0_f_q),
    .b_out_i     (su0_b_i),
    .b_out_q     (su0_b_q),
    .term_valid  (su0_term_valid),
    .term_stage  (su0_term_stage),
    .term_ctx    (su0_term_ctx),
    .term_i      (su0_term_i),
    .term_q      (su0_term_q)
  );

  // Steer the terms of stages 9 to 16 to the accumulator's last port
  logic               last_valid;
  logic [3:0]         last_stage;
  logic [4:0]         last_ctx;
  logic signed [13:0] last_i;
  logic signed [13:0] last_q;

  if (STAGE_UNITS == 2) begin : g_second
    // Unit 1 is the last in the chain and hands nothing on.
    /* verilator lint_off PINCONNECTEMPTY */
    icf_stage_unit #(
      .FIRST_PASS (1),
      .PASSES     (1)
    ) u_su1 (
      .clk         (clk),
      .rst_n       (lane_rst_n),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .start_valid (su0_next_valid),
      .start_ctx   (su0_next_ctx),
      .start_clear (su0_next_clear),
      .start_step  (su0_next_step),
      .f_in_i      (su0_f_i),
      .f_in_q      (su0_f_q),
      .b_in_i      (su0_b_i),
      .b_in_q      (su0_b_q),
      .next_valid  (),
      .next_ctx    (),
      .next_clear  (),
      .next_step   (),
      .f_out_i     (),
      .f_out_q     (),
      .b_out_i     (),
      .b_out_q     (),
      .term_valid  (last_valid),
      .term_stage  (last_stage),
      .term_ctx    (last_ctx),
      .term_i      (last_i),
      .term_q      (last_q)
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end else begin : g_single
    assign last_valid = su0_term_valid && su0_term_stage[3];
    assign last_stage = su0_term_stage;
    assign last_ctx = su0_term_ctx;
    assign last_i = su0_term_i;
    assign last_q = su0_term_q;
  end

  // Prediction accumulator
  icf_pred_acc u_pred (
    .clk         (clk),
    .rst_n       (lane_rst_n),
    .first_valid (su0_term_valid && !su0_term_stage[3]),
    .first_stage (su0_term_stage[2:0]),
    .first_i     (su0_term_i),
    .first_q     (su0_term_q),
    .last_valid  (last_valid),
    .last_stage  (last_stage[2:0]),
    .last_ctx    (last_ctx),
    .last_i      (last_i),
    .last_q      (last_q),
    .read_ctx    (issue_ctx),
    .read_i      (pred_i),
    .read_q      (pred_q)
  );

  // Check each noise sample against its start
  assert property (@(posedge clk) disable iff (!lane_rst_n)
    noise_valid |-> $past(issue_start, NOISE));

  // Look back over a whole loop, which is longer than the usual history.
  /* verilator lint_off TICKCOUNT */

  // Check the last term against its start, stored at the end of that clock
  // The check looks back from the term, because a reset inside the window
  // clears the pipeline and leaves an earlier start without its term.
  assert property (@(posedge clk) disable iff (!lane_rst_n)
    last_valid && last_stage == 4'd15 |-> $past(issue_start, PREDICTION) && last_ctx == $past(issue_ctx, PREDICTION));
  /* verilator lint_on TICKCOUNT */

endmodule
