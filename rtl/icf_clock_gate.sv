// Clock gate wrapper

module icf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  input  logic test_mode,
  output logic gclk
);

  logic test_enable;

  // Open the gate only for shift. Some registers hold their value through
  // the gate alone, so in capture each gate follows its enable as in
  // functional operation, and test_mode is left unused.
  assign test_enable = scan_en;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gclk)
  );

endmodule
