// Context router

module icf_ctx_router (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  // Input streams
  input  logic [3:0]       eq_valid,
  input  logic [3:0][31:0] eq_data,

  // Registered words
  output logic [3:0]       word_valid,
  output logic [3:0][31:0] word_data,

  // Lane word requests
  input  logic [3:0]       request_valid,
  input  logic [3:0][4:0]  request_context,
  input  logic [3:0][1:0]  request_kind,
  input  logic [3:0][24:0] request_payload,
  input  logic [3:0]       request_drop,

  // Routing table
  input  logic             table_write,
  input  logic [6:0]       table_index,
  input  logic [7:0]       table_entry,
  input  logic [1:0]       table_read_bank,
  output logic [31:0][7:0] table_read_row,

  // Drain words: the narrow settings word, then the marker
  input  logic             marker_request,
  input  logic             marker_settings,
  input  logic [1:0]       marker_input,
  input  logic [1:0]       marker_lane,
  input  logic [4:0]       marker_context,
  output logic             marker_done,

  // Drop counts
  input  logic             snapshot_request,
  output logic             snapshot_valid,
  output logic [3:0][15:0] snapshot_count,

  // Lane inputs
  output logic [3:0]       lane_valid,
  output logic [3:0][31:0] lane_data,
  input  logic [3:0]       lane_ready
);

  localparam int         FIFO_DEPTH    = 4;
  localparam logic [1:0] KIND_SETTINGS = 2'd1;
  localparam logic [1:0] KIND_MARKER   = 2'd3;

  logic [127:0]           table_valid_q;
  logic [127:0][1:0]      table_lane_q;
  logic [127:0][4:0]      table_context_q;

  logic [3:0]             route_valid_q;
  logic [3:0]             route_drop_q;
  logic [3:0][1:0]        route_lane_q;
  logic [3:0][31:0]       route_word_q;

  logic [3:0][3:0]        fifo_full;
  logic [3:0][3:0]        fifo_push;
  logic [3:0][3:0]        fifo_pop;
  logic [3:0][3:0]        marker_push;
  logic [3:0][31:0]       fifo_write_data;
  logic [3:0][3:0][31:0]  fifo_head;
  logic [3:0][3:0]        fifo_empty;
  logic [3:0][3:0][2:0]   fifo_write_q;
  logic [3:0][3:0][2:0]   fifo_read_q;

  logic [3:0]             drop;
  logic [3:0][15:0]       drop_count_q;

  logic [3:0][1:0]        grant;
  logic [3:0]             grant_any;
  logic [3:0]             lane_load;
  logic [3:0][1:0]        last_grant_q;

  // Register input words at the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= eq_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= eq_data;
  end

  // Routing table
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid_q <= '0;
    end else if (table_write) begin
      table_valid_q[table_index] <= table_entry[7];
    end
  end

  always_ff @(posedge clk) begin
    if (table_write) begin
      table_lane_q[table_index] <= table_entry[6:5];
      table_context_q[table_index] <= table_entry[4:0];
    end
  end

  // Read the entries of one input at once
  always_comb begin
    for (int c = 0; c < 32; c++) begin
      table_read_row[c] = {table_valid_q[{table_read_bank, 5'(c)}], table_lane_q[{table_read_bank, 5'(c)}], table_context_q[{table_read_bank, 5'(c)}]};
    end
  end

  // Look up each request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_valid_q <= '0;
      route_drop_q <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        logic mapped;
        mapped = table_valid_q[{2'(i), request_context[i]}];
        route_valid_q[i] <= request_valid[i] && mapped;
        route_drop_q[i] <= request_drop[i] || (request_valid[i] && !mapped);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      route_lane_q[i] <= table_lane_q[{2'(i), request_context[i]}];
      route_word_q[i] <= {request_kind[i], table_context_q[{2'(i), request_context[i]}], request_payload[i]};
    end
  end

  // Push words, and drain words in clocks that their input leaves free. The
  // settings word of a drain marks the lane context narrow with QPSK and step
  // code 0, all of its fields zero.
  logic [1:0] marker_kind;

  assign marker_kind = marker_settings ? KIND_SETTINGS : KIND_MARKER;

  always_comb begin
    marker_done = 1'b0;
    for (int i = 0; i < 4; i++) begin
      drop[i] = route_drop_q[i];
      fifo_write_data[i] = route_valid_q[i] ? route_word_q[i] : {marker_kind, marker_context, 25'd0};
      for (int l = 0; l < 4; l++) begin
        logic word_here;
        fifo_full[i][l] = fifo_write_q[i][l] == (fifo_read_q[i][l] ^ 3'(FIFO_DEPTH));
        fifo_empty[i][l] = fifo_write_q[i][l] == fifo_read_q[i][l];
        word_here = route_valid_q[i] && route_lane_q[i] == 2'(l);
        marker_push[i][l] = marker_request && marker_input == 2'(i) && marker_lane == 2'(l) && !route_valid_q[i] && !fifo_full[i][l];
        fifo_push[i][l] = (word_here && !fifo_full[i][l]) || marker_push[i][l];
        if (word_here && fifo_full[i][l]) begin
          drop[i] = 1'b1;
        end
        if (marker_push[i][l]) begin
          marker_done = 1'b1;
        end
      end
    end
  end

  // Skid FIFOs with gated entries
  for (genvar i = 0; i < 4; i++) begin : gen_input
    for (genvar l = 0; l < 4; l++) begin : gen_lane
      logic [FIFO_DEPTH-1:0][31:0] storage;

      for (genvar e = 0; e < FIFO_DEPTH; e++) begin : gen_entry
        logic        entry_clock;
        logic [31:0] entry_q;

        icf_clock_gate u_gate (
          .clk       (clk),
          .enable    (fifo_push[i][l] && fifo_write_q[i][l][1:0] == 2'(e)),
          .scan_en   (scan_en),
          .test_mode (test_mode),
          .gclk      (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
          entry_q <= fifo_write_data[i];
        end

        assign storage[e] = entry_q;
      end

      assign fifo_head[i][l] = storage[fifo_read_q[i][l][1:0]];

      // Keep a wrap bit in each pointer so that in_ready only steps the read pointer
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          fifo_write_q[i][l] <= '0;
          fifo_read_q[i][l] <= '0;
        end else begin
          if (fifo_push[i][l]) begin
            fifo_write_q[i][l] <= fifo_write_q[i][l] + 3'd1;
          end
          if (fifo_pop[i][l]) begin
            fifo_read_q[i][l] <= fifo_read_q[i][l] + 3'd1;
          end
        end
      end

      assert property (@(posedge clk) disable iff (!rst_n) 3'(fifo_write_q[i][l] - fifo_read_q[i][l]) <= 3'(FIFO_DEPTH));
    end
  end

  // Pick inputs round robin
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      grant[l] = last_grant_q[l];
      grant_any[l] = 1'b0;
      for (int step = 4; step >= 1; step--) begin
        logic [1:0] candidate;
        candidate = last_grant_q[l] + 2'(step);
        if (!fifo_empty[candidate][l]) begin
          grant[l] = candidate;
          grant_any[l] = 1'b1;
        end
      end
      lane_load[l] = grant_any[l] && (!lane_valid[l] || lane_ready[l]);
      for (int i = 0; i < 4; i++) begin
        fifo_pop[i][l] = lane_load[l] && grant[l] == 2'(i);
      end
    end
  end

  // Lane input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= '0;
      last_grant_q <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (lane_load[l]) begin
          lane_valid[l] <= 1'b1;
          last_grant_q[l] <= grant[l];
        end else if (lane_ready[l]) begin
          lane_valid[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (lane_load[l]) begin
        lane_data[l] <= fifo_head[grant[l]][l];
      end
    end
  end

  // Count drops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count_q <= '0;
      snapshot_valid <= 1'b0;
      snapshot_count <= '0;
    end else begin
      snapshot_valid <= snapshot_request;
      for (int i = 0; i < 4; i++) begin
        if (snapshot_request) begin
          snapshot_count[i] <= drop_count_q[i];
          drop_count_q[i] <= {15'd0, drop[i]};
        end else if (drop[i] && drop_count_q[i] != 16'hffff) begin
          drop_count_q[i] <= drop_count_q[i] + 16'd1;
        end
      end
    end
  end

endmodule
