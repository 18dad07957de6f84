// Reset synchronizer

module icf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_first_q;
  logic sync_second_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_first_q <= 1'b0;
      sync_second_q <= 1'b0;
    end else begin
      sync_first_q <= 1'b1;
      sync_second_q <= sync_first_q;
    end
  end

  // Hand the raw reset through in test mode so that scan controls it
  assign rst_n_out = test_mode ? rst_n_in : sync_second_q;

endmodule
