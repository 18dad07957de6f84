// Capture bus pipe

module icf_capture_pipe (
  input  logic         cap_clk,
  input  logic         cap_rst_n,
  input  logic         test_mode,
  input  logic [103:0] cap_in,
  output logic [103:0] cap_out
);

  logic         rst_n;
  logic [103:0] west_q;
  logic [103:0] east_q;

  icf_reset_sync u_reset_sync (
    .clk       (cap_clk),
    .rst_n_in  (cap_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // West edge register
  always_ff @(posedge cap_clk or negedge rst_n) begin
    if (!rst_n) begin
      west_q <= '0;
    end else begin
      west_q <= cap_in;
    end
  end

  // East edge register
  always_ff @(posedge cap_clk or negedge rst_n) begin
    if (!rst_n) begin
      east_q <= '0;
    end else begin
      east_q <= west_q;
    end
  end

  assign cap_out = east_q;

endmodule
