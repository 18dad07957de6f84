// Error power statistics

module icf_err_stats (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             test_mode,

  // Cancelled burst decisions and uncancelled decisions from the merge
  input  logic [3:0]       update_valid,
  input  logic [3:0][6:0]  update_context,
  input  logic [3:0][10:0] update_soft_i,
  input  logic [3:0][10:0] update_soft_q,
  input  logic [3:0]       uncancelled_valid,

  // Statistics command
  input  logic             command,
  input  logic             command_switch,
  input  logic             command_auto,
  input  logic [3:0]       command_code,

  // Drop counts from the router
  output logic             snapshot_request,
  input  logic             snapshot_valid,
  input  logic [3:0][15:0] snapshot_count,

  // Statistics and status words to the merge
  output logic [3:0]       offer_valid,
  output logic [3:0][39:0] offer_data,
  input  logic [3:0]       offer_take
);

  localparam logic [1:0]  KIND_STATS   = 2'd1;
  localparam logic [1:0]  KIND_STATUS  = 2'd2;
  localparam logic [30:0] SUM_MAX      = 31'h7fffffff;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    READ,
    DRAIN,
    SNAPSHOT,
    STATUS
  } phase_t;

  logic                   gated_clk;
  logic                   gate_enable;

  logic [3:0]             held_clock;
  logic [3:0][28:0]       held_q;
  logic [3:0]             held_valid_q;
  logic [3:0]             held_pop;
  logic [1:0]             pick;
  logic                   pick_any;
  logic [1:0]             last_pick_q;
  logic [28:0]            picked;

  logic                   interval_q;
  logic                   interval_next;
  logic                   switch_now;
  logic                   switch_pending_q;
  logic                   auto_q;
  logic [3:0]             code_q;
  logic [25:0]            interval_count_q;
  logic [25:0]            interval_last;
  logic                   interval_due_q;
  logic [1:0][127:0]      word_valid_q;

  logic                   read_enable_q;
  logic [7:0]             read_address_q;
  logic [31:0]            read_data;
  logic [31:0]            read_data_q;

  logic                   a_update_q;
  logic                   a_readout_q;
  logic [10:0]            a_soft_i_q;
  logic [10:0]            a_soft_q_q;
  logic                   b_update_q;
  logic                   b_readout_q;
  logic [7:0]             b_address_q;
  logic [21:0]            b_square_i_q;
  logic [21:0]            b_square_q_q;
  logic                   c_update_q;
  logic                   c_readout_q;
  logic [7:0]             c_address_q;
  logic [17:0]            c_power_q;
  logic                   c_word_valid_q;
  logic                   c_forward_d_q;
  logic                   c_forward_e_q;
  logic                   d_update_q;
  logic [7:0]             d_address_q;
  logic [30:0]            d_sum_q;
  logic [30:0]            e_sum_q;
  logic signed [21:0]     square_i;
  logic signed [21:0]     square_q;
  logic [22:0]            energy;
  logic [31:0]            base;
  logic [32:0]            total;
  logic [30:0]            sum;

  phase_t                 phase_q;
  logic [6:0]             readout_index_q;
  logic [6:0]             readout_context;
  logic                   readout_load;
  logic [3:0]             in_flight;
  logic [3:0]             status_pending_q;

  logic [3:0][15:0]       uncancelled_count_q;
  logic [3:0][15:0]       uncancelled_snapshot_q;

  logic [3:0]             output_clock;
  logic [3:0]             output_push;
  logic [3:0][39:0]       output_word;

  // Gate the datapath registers while the unit is idle
  assign gate_enable = (|held_valid_q) || a_update_q || a_readout_q || b_update_q || b_readout_q || c_update_q || c_readout_q || d_update_q || phase_q != IDLE;

  icf_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gclk      (gated_clk)
  );

  // Hold one update for each lane
  for (genvar l = 0; l < 4; l++) begin : gen_held
    logic [28:0] update_q;

    icf_clock_gate u_gate (
      .clk       (clk),
      .enable    (update_valid[l]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gclk      (held_clock[l])
    );

    always_ff @(posedge held_clock[l]) begin
      update_q <= {update_context[l], update_soft_i[l], update_soft_q[l]};
    end

    assign held_q[l] = update_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid_q <= '0;
    end else begin
      held_valid_q <= update_valid | (held_valid_q & ~held_pop);
    end
  end

  // Pick one update a clock, round robin over the lanes
  always_comb begin
    pick = last_pick_q;
    pick_any = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      logic [1:0] candidate;
      candidate = last_pick_q + 2'(step);
      if (held_valid_q[candidate]) begin
        pick = candidate;
        pick_any = 1'b1;
      end
    end
    for (int l = 0; l < 4; l++) begin
      held_pop[l] = pick_any && pick == 2'(l);
    end
    picked = held_q[pick];
  end

  // Compare the interval length one clock ahead to keep the counter path short
  assign interval_last = (26'd1 << ({1'b0, code_q} + 5'd10)) - 26'd2;
  assign switch_now = phase_q == IDLE && (switch_pending_q || (command && command_switch) || interval_due_q);
  assign interval_next = interval_q ^ switch_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval_q <= 1'b0;
      switch_pending_q <= 1'b0;
      auto_q <= 1'b0;
      code_q <= '0;
      interval_count_q <= '0;
      interval_due_q <= 1'b0;
    end else begin
      interval_q <= interval_next;
      if (switch_now) begin
        switch_pending_q <= 1'b0;
      end else if (command && command_switch) begin
        switch_pending_q <= 1'b1;
      end
      if (command) begin
        auto_q <= command_auto;
        code_q <= command_code;
      end
      if (switch_now) begin
        interval_count_q <= '0;
      end else if (interval_count_q != '1) begin
        interval_count_q <= interval_count_q + 26'd1;
      end
      interval_due_q <= auto_q && !switch_now && interval_count_q >= interval_last;
    end
  end

  // Valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= '0;
    end else begin
      if (switch_now) begin
        word_valid_q[interval_next] <= '0;
      end
      if (c_update_q) begin
        word_valid_q[c_address_q[7]][c_address_q[6:0]] <= 1'b1;
      end
    end
  end

  // Issue reads, updates first
  assign readout_context = {readout_index_q[1:0], readout_index_q[6:2]};

  always_comb begin
    in_flight = '0;
    for (int s = 0; s < 4; s++) begin
      in_flight[s] = (a_readout_q && read_address_q[6:5] == 2'(s)) || (b_readout_q && b_address_q[6:5] == 2'(s)) || (c_readout_q && c_address_q[6:5] == 2'(s));
    end
  end

  assign readout_load = phase_q == READ && !pick_any && !offer_valid[readout_context[6:5]] && !in_flight[readout_context[6:5]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pick_q <= '0;
      read_enable_q <= 1'b0;
      a_update_q <= 1'b0;
      a_readout_q <= 1'b0;
    end else begin
      if (pick_any) begin
        last_pick_q <= pick;
      end
      read_enable_q <= pick_any || readout_load;
      a_update_q <= pick_any;
      a_readout_q <= readout_load;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_address_q <= pick_any ? {interval_next, picked[28:22]} : {~interval_q, readout_context};
    a_soft_i_q <= picked[21:11];
    a_soft_q_q <= picked[10:0];
  end

  icf_sram_2p256x32 u_stats_ram (
    .clk     (clk),
    .rd_en   (read_enable_q),
    .rd_addr (read_address_q),
    .rd_data (read_data),
    .wr_en   (c_update_q),
    .wr_addr (c_address_q),
    .wr_data ({1'b0, sum})
  );

  // Square the soft values
  assign square_i = $signed(a_soft_i_q) * $signed(a_soft_i_q);
  assign square_q = $signed(a_soft_q_q) * $signed(a_soft_q_q);
  assign energy = {1'b0, b_square_i_q} + {1'b0, b_square_q_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_update_q <= 1'b0;
      b_readout_q <= 1'b0;
      c_update_q <= 1'b0;
      c_readout_q <= 1'b0;
      d_update_q <= 1'b0;
    end else begin
      b_update_q <= a_update_q;
      b_readout_q <= a_readout_q;
      c_update_q <= b_update_q;
      c_readout_q <= b_readout_q;
      d_update_q <= c_update_q;
    end
  end

  // Match the two writes still in flight
  always_ff @(posedge gated_clk) begin
    b_address_q <= read_address_q;
    b_square_i_q <= square_i;
    b_square_q_q <= square_q;
    read_data_q <= read_data;
    c_address_q <= b_address_q;
    c_power_q <= 18'(energy >> 4);
    c_word_valid_q <= word_valid_q[b_address_q[7]][b_address_q[6:0]];
    c_forward_d_q <= c_update_q && c_address_q == b_address_q;
    c_forward_e_q <= d_update_q && d_address_q == b_address_q;
    d_address_q <= c_address_q;
    d_sum_q <= sum;
    e_sum_q <= d_sum_q;
  end

  // Add with saturation
  always_comb begin
    if (c_forward_d_q) begin
      base = {1'b0, d_sum_q};
    end else if (c_forward_e_q) begin
      base = {1'b0, e_sum_q};
    end else if (c_word_valid_q) begin
      base = read_data_q;
    end else begin
      base = '0;
    end
    total = {1'b0, base} + {15'd0, c_power_q};
    sum = total[32:31] != 2'b00 ? SUM_MAX : total[30:0];
  end

  // Read-out sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      readout_index_q <= '0;
      snapshot_request <= 1'b0;
      status_pending_q <= '0;
    end else begin
      snapshot_request <= 1'b0;
      case (phase_q)
        IDLE: begin
          if (switch_now) begin
            phase_q <= SETTLE;
          end
        end

        // Let the last two writes of the old interval land
        SETTLE: begin
          readout_index_q <= '0;
          phase_q <= READ;
        end

        READ: begin
          if (readout_load) begin
            readout_index_q <= readout_index_q + 7'd1;
            if (readout_index_q == 7'd127) begin
              phase_q <= DRAIN;
            end
          end
        end

        DRAIN: begin
          if (!a_readout_q && !b_readout_q && !c_readout_q) begin
            snapshot_request <= 1'b1;
            phase_q <= SNAPSHOT;
          end
        end

        SNAPSHOT: begin
          if (snapshot_valid) begin
            status_pending_q <= '1;
            phase_q <= STATUS;
          end
        end

        STATUS: begin
          status_pending_q <= status_pending_q & ~output_push;
          if ((status_pending_q & ~output_push) == '0) begin
            phase_q <= IDLE;
          end
        end

        default: begin
          phase_q <= IDLE;
        end
      endcase
    end
  end

  // Count uncancelled decisions of each lane, restarting with the drop counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uncancelled_count_q <= '0;
      uncancelled_snapshot_q <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (snapshot_request) begin
          uncancelled_snapshot_q[l] <= uncancelled_count_q[l];
          uncancelled_count_q[l] <= {15'd0, uncancelled_valid[l]};
        end else if (uncancelled_valid[l] && uncancelled_count_q[l] != 16'hffff) begin
          uncancelled_count_q[l] <= uncancelled_count_q[l] + 16'd1;
        end
      end
    end
  end

  // Queue one word per stream
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (phase_q == STATUS) begin
        output_push[s] = status_pending_q[s] && !offer_valid[s];
        output_word[s] = {KIND_STATUS, 2'(s), 4'd0, uncancelled_snapshot_q[s], snapshot_count[s]};
      end else begin
        output_push[s] = c_readout_q && c_address_q[6:5] == 2'(s);
        output_word[s] = {KIND_STATS, c_address_q[6:0], c_word_valid_q ? read_data_q[30:0] : 31'd0};
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : gen_output
    logic [39:0] word_q;

    icf_clock_gate u_gate (
      .clk       (clk),
      .enable    (output_push[s]),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .gclk      (output_clock[s])
    );

    always_ff @(posedge output_clock[s]) begin
      word_q <= output_word[s];
    end

    assign offer_data[s] = word_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_valid <= '0;
    end else begin
      offer_valid <= output_push | (offer_valid & ~offer_take);
    end
  end

  // Lanes start at most once in eight clocks, and every held update is picked within four
  for (genvar l = 0; l < 4; l++) begin : gen_held_check
    assert property (@(posedge clk) disable iff (!rst_n) !(update_valid[l] && held_valid_q[l] && !held_pop[l]));
  end

  // A word waiting for the merge is never overwritten
  for (genvar s = 0; s < 4; s++) begin : gen_output_check
    assert property (@(posedge clk) disable iff (!rst_n) !(output_push[s] && offer_valid[s]));
  end

  // A read-out read never meets a write of its word
  assert property (@(posedge clk) disable iff (!rst_n) !(a_readout_q && c_update_q && read_address_q == c_address_q));

endmodule
