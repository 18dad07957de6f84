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

  // Cancelled burst decisions and uncancelled decisions now on the output
  // registers
  output logic [3:0]       update_valid,
  output logic [3:0]       uncancelled_valid,

  // Statistics and status words
  input  logic [3:0]       offer_valid,
  input  logic [3:0][39:0] offer_data,
  output logic [3:0]       offer_take,

  // Output streams
  output logic [3:0]       dec_valid,
  output logic [3:0][39:0] dec_data
);

  // Lane word kinds
  localparam logic [1:0] LANE_DECISION    = 2'd0;
  localparam logic [1:0] LANE_UNCANCELLED = 2'd1;
  localparam logic [1:0] LANE_MARKER      = 2'd3;

  // Output word kinds
  localparam logic [1:0] KIND_DECISION    = 2'd0;
  localparam logic [1:0] KIND_UNCANCELLED = 2'd3;

  logic [3:0][31:0][6:0] reverse_global_q;

  logic [3:0]            lane_valid_q;
  logic [3:0][39:0]      lane_data_q;
  logic [3:0]            decision;
  logic [3:0]            uncancelled;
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

  // Restore the global context. An uncancelled decision of the lane leaves
  // as kind 3.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      uncancelled[l] = lane_valid_q[l] && lane_data_q[l][39:38] == LANE_UNCANCELLED;
      decision[l] = (lane_valid_q[l] && lane_data_q[l][39:38] == LANE_DECISION) || uncancelled[l];
      marker[l] = lane_valid_q[l] && lane_data_q[l][39:38] == LANE_MARKER;
      decision_word[l] = {uncancelled[l] ? KIND_UNCANCELLED : KIND_DECISION,
                          reverse_global_q[l][lane_data_q[l][35:31]], lane_data_q[l][30:0]};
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

  // Report cancelled burst decisions, uncancelled decisions and returning
  // markers. An uncancelled decision adds nothing to the error statistics.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= '0;
      uncancelled_valid <= '0;
      marker_seen <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        update_valid[l] <= decision[l] && !uncancelled[l] && !lane_data_q[l][30];
        uncancelled_valid[l] <= uncancelled[l];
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
