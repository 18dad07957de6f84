// Output merge

module icf_out_merge (
  input  logic             clk,
  input  logic             rst_n,

  // Lane outputs
  input  logic [3:0]       lane_valid,
  input  logic [3:0][39:0] lane_data,

  // Reverse table
  input  logic             reverse_write,
  input  logic [1:0]       reverse_lane,
  input  logic [4:0]       reverse_context,
  input  logic [6:0]       reverse_global,

  // Returning markers
  output logic [3:0]       marker_seen,
  output logic [3:0][4:0]  marker_seen_context,

  // Burst decisions now on the output registers
  output logic [3:0]       update_valid,

  // Statistics and status words
  input  logic [3:0]       offer_valid,
  input  logic [3:0][39:0] offer_data,
  output logic [3:0]       offer_take,

  // Output streams
  output logic [3:0]       dec_valid,
  output logic [3:0][39:0] dec_data
);

  localparam logic [1:0] KIND_DECISION = 2'd0;
  localparam logic [1:0] KIND_MARKER   = 2'd3;

  logic [3:0][31:0][6:0] reverse_global_q;

  logic [3:0]            lane_valid_q;
  logic [3:0][39:0]      lane_data_q;
  logic [3:0]            decision;
  logic [3:0]            marker;
  logic [3:0][39:0]      decision_word;

  // Reverse table
  always_ff @(posedge clk) begin
    if (reverse_write) begin
      reverse_global_q[reverse_lane][reverse_context] <= reverse_global;
    end
  end

  // Register lane outputs at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid_q <= '0;
    end else begin
      lane_valid_q <= lane_valid;
    end
  end

  always_ff @(posedge clk) begin
    lane_data_q <= lane_data;
  end

  // Restore the global context
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      decision[l] = lane_valid_q[l] && lane_data_q[l][39:38] == KIND_DECISION;
      marker[l] = lane_valid_q[l] && lane_data_q[l][39:38] == KIND_MARKER;
      decision_word[l] = {KIND_DECISION, reverse_global_q[l][lane_data_q[l][35:31]], lane_data_q[l][30:0]};
      offer_take[l] = offer_valid[l] && !decision[l];
    end
  end

  // Fill clocks without a decision from the statistics unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= '0;
      dec_data <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        dec_valid[l] <= decision[l] || offer_valid[l];
        if (decision[l]) begin
          dec_data[l] <= decision_word[l];
        end else if (offer_valid[l]) begin
          dec_data[l] <= offer_data[l];
        end else begin
          dec_data[l] <= '0;
        end
      end
    end
  end

  // Report burst decisions and returning markers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= '0;
      marker_seen <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        update_valid[l] <= decision[l] && !lane_data_q[l][30];
        marker_seen[l] <= marker[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      marker_seen_context[l] <= lane_data_q[l][35:31];
    end
  end

endmodule
