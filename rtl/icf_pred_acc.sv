// Prediction accumulator

module icf_pred_acc (
  input  logic               clk,
  input  logic               rst_n,

  // Terms of stage unit 0
  input  logic               first_valid,
  input  logic [2:0]         first_stage,
  input  logic signed [13:0] first_i,
  input  logic signed [13:0] first_q,

  // Terms of stage unit 1
  input  logic               last_valid,
  input  logic [2:0]         last_stage,
  input  logic [4:0]         last_ctx,
  input  logic signed [13:0] last_i,
  input  logic signed [13:0] last_q,

  // Prediction of the issuing context
  input  logic [4:0]         read_ctx,
  output logic signed [11:0] read_i,
  output logic signed [11:0] read_q
);

  localparam int CONTEXTS = 32;

  function automatic logic signed [11:0] clamp12(input logic signed [18:0] value);
    if (value > 19'sd2047) begin
      return 12'sd2047;
    end
    if (value < -19'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  // Sum the terms of each stage unit
  logic signed [17:0] first_sum_i;
  logic signed [17:0] first_sum_q;
  logic signed [17:0] last_sum_i;
  logic signed [17:0] last_sum_q;
  logic signed [17:0] last_base_i;
  logic signed [17:0] last_base_q;
  logic signed [17:0] total_i;
  logic signed [17:0] total_q;

  always_ff @(posedge clk) begin
    if (first_valid) begin
      first_sum_i <= (first_stage == 3'd0) ? 18'(first_i) : first_sum_i + 18'(first_i);
      first_sum_q <= (first_stage == 3'd0) ? 18'(first_q) : first_sum_q + 18'(first_q);
    end
  end

  // Start unit 1 from the finished sum of unit 0
  assign last_base_i = (last_stage == 3'd0) ? first_sum_i : last_sum_i;
  assign last_base_q = (last_stage == 3'd0) ? first_sum_q : last_sum_q;
  assign total_i = last_base_i + 18'(last_i);
  assign total_q = last_base_q + 18'(last_q);

  always_ff @(posedge clk) begin
    if (last_valid) begin
      last_sum_i <= total_i;
      last_sum_q <= total_q;
    end
  end

  // Store the prediction with the last term
  logic [23:0] prediction [CONTEXTS];

  always_ff @(posedge clk) begin
    if (last_valid && last_stage == 3'd7) begin
      prediction[last_ctx] <= {clamp12(-19'(total_i)), clamp12(-19'(total_q))};
    end
  end

  assign read_i = prediction[read_ctx][23:12];
  assign read_q = prediction[read_ctx][11:0];

  // Check that unit 1 follows unit 0 by eight clocks
  assert property (@(posedge clk) disable iff (!rst_n)
    last_valid && last_stage == 3'd0 |-> $past(first_valid) && $past(first_stage) == 3'd7);

endmodule
