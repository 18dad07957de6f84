// Configuration decoder

module icf_cfg_decoder (
  input  logic             clk,
  input  logic             rst_n,

  // Registered input words
  input  logic [3:0]       word_valid,
  input  logic [3:0][31:0] word_data,

  // Lane word requests
  output logic [3:0]       request_valid,
  output logic [3:0][4:0]  request_context,
  output logic [3:0][1:0]  request_kind,
  output logic [3:0][24:0] request_payload,
  output logic [3:0]       request_drop,

  // Routing table
  output logic             table_write,
  output logic [6:0]       table_index,
  output logic [7:0]       table_entry,
  output logic [1:0]       table_read_bank,
  input  logic [31:0][7:0] table_read_row,

  // Drain words: the narrow settings word, then the marker
  output logic             marker_request,
  output logic             marker_settings,
  output logic [1:0]       marker_input,
  output logic [1:0]       marker_lane,
  output logic [4:0]       marker_context,
  input  logic             marker_done,
  input  logic [3:0]       marker_seen,
  input  logic [3:0][4:0]  marker_seen_context,

  // Reverse table
  output logic             reverse_write,
  output logic [1:0]       reverse_lane,
  output logic [4:0]       reverse_context,
  output logic [6:0]       reverse_global,

  // Statistics command
  output logic             stats_command,
  output logic             stats_switch,
  output logic             stats_auto,
  output logic [3:0]       stats_code
);

  localparam logic [1:0] KIND_SYMBOL   = 2'd0;
  localparam logic [1:0] KIND_CONFIG   = 2'd1;
  localparam logic [1:0] LANE_SETTINGS = 2'd1;
  localparam logic [1:0] LANE_CLEAR    = 2'd2;
  localparam logic [3:0] OP_MAP        = 4'd1;
  localparam logic [3:0] OP_SETTINGS   = 4'd2;
  localparam logic [3:0] OP_CLEAR      = 4'd3;
  localparam logic [3:0] OP_STATS      = 4'd4;
  localparam int         QUEUE_DEPTH   = 4;

  typedef enum logic [3:0] {
    IDLE,
    SCAN,
    UNMAP_SELF,
    UNMAP_OWNER,
    MARK_OLD,
    MARK_OWNER,
    DRAIN,
    TABLE_SET
  } state_t;

  logic [3:0]       is_symbol;
  logic [3:0]       is_settings;
  logic [3:0]       is_clear;
  logic [3:0]       is_map;
  logic [3:0]       is_stats;
  logic [3:0]       is_unknown;
  logic [3:0]       map_accept;
  logic [3:0][1:0]  map_slot;
  logic [2:0]       map_accepted;

  logic [QUEUE_DEPTH-1:0][14:0] queue_q;
  logic [1:0]       queue_write_q;
  logic [1:0]       queue_read_q;
  logic [2:0]       queue_count_q;
  logic             queue_pop;

  state_t           state_q;
  logic [6:0]       command_global_q;
  logic             command_enable_q;
  logic [1:0]       command_lane_q;
  logic [4:0]       command_context_q;
  logic             old_valid_q;
  logic [1:0]       old_lane_q;
  logic [4:0]       old_context_q;
  logic             owner_valid_q;
  logic [6:0]       owner_global_q;
  logic             owner_found;
  logic [4:0]       owner_context;
  logic             wait_old_q;
  logic             wait_owner_q;
  logic             old_returned;
  logic             owner_returned;
  logic             stats_any;
  logic             stats_any_switch;
  logic             stats_last_auto;
  logic [3:0]       stats_last_code;

  // Classify each registered word
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [1:0] kind;
      logic [3:0] opcode;
      logic       config_word;

      kind = word_data[i][31:30];
      opcode = word_data[i][29:26];
      config_word = word_valid[i] && kind == KIND_CONFIG;
      is_symbol[i] = word_valid[i] && kind == KIND_SYMBOL;
      is_map[i] = config_word && opcode == OP_MAP;
      is_settings[i] = config_word && opcode == OP_SETTINGS;
      is_clear[i] = config_word && opcode == OP_CLEAR;
      is_stats[i] = config_word && opcode == OP_STATS;
      is_unknown[i] = word_valid[i] && !is_symbol[i] && !is_map[i] && !is_settings[i] && !is_clear[i] && !is_stats[i];
    end
  end

  // Queue map commands in input order
  always_comb begin
    map_accepted = '0;
    for (int i = 0; i < 4; i++) begin
      map_slot[i] = queue_write_q + map_accepted[1:0];
      map_accept[i] = is_map[i] && (queue_count_q + map_accepted) < 3'(QUEUE_DEPTH);
      map_accepted = map_accepted + {2'b00, map_accept[i]};
    end
  end

  // Build lane word requests
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      request_valid[i] = is_symbol[i] || is_settings[i] || is_clear[i];
      request_drop[i] = is_unknown[i] || (is_map[i] && !map_accept[i]);
      if (is_symbol[i]) begin
        request_context[i] = word_data[i][29:25];
        request_kind[i] = KIND_SYMBOL;
        request_payload[i] = word_data[i][24:0];
      end else if (is_settings[i]) begin
        request_context[i] = word_data[i][25:21];
        request_kind[i] = LANE_SETTINGS;
        request_payload[i] = {word_data[i][20:14], 18'd0};
      end else begin
        request_context[i] = word_data[i][25:21];
        request_kind[i] = LANE_CLEAR;
        request_payload[i] = '0;
      end
    end
  end

  // Map command queue
  assign queue_pop = state_q == IDLE && queue_count_q != 0;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (map_accept[i]) begin
        queue_q[map_slot[i]] <= word_data[i][25:11];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      queue_write_q <= queue_write_q + map_accepted[1:0];
      queue_read_q <= queue_read_q + {1'b0, queue_pop};
      queue_count_q <= queue_count_q + map_accepted - {2'b00, queue_pop};
    end
  end

  // Merge statistics commands, the highest input last
  always_comb begin
    stats_any = 1'b0;
    stats_any_switch = 1'b0;
    stats_last_auto = stats_auto;
    stats_last_code = stats_code;
    for (int i = 0; i < 4; i++) begin
      if (is_stats[i]) begin
        stats_any = 1'b1;
        stats_any_switch = stats_any_switch | word_data[i][25];
        stats_last_auto = word_data[i][24];
        stats_last_code = word_data[i][23:20];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats_command <= 1'b0;
      stats_switch <= 1'b0;
      stats_auto <= 1'b0;
      stats_code <= '0;
    end else begin
      stats_command <= stats_any;
      stats_switch <= stats_any_switch;
      stats_auto <= stats_last_auto;
      stats_code <= stats_last_code;
    end
  end

  // Track returning markers
  always_comb begin
    old_returned = 1'b0;
    owner_returned = 1'b0;
    for (int l = 0; l < 4; l++) begin
      if (marker_seen[l] && 2'(l) == old_lane_q && marker_seen_context[l] == old_context_q) begin
        old_returned = 1'b1;
      end
      if (marker_seen[l] && 2'(l) == command_lane_q && marker_seen_context[l] == command_context_q) begin
        owner_returned = 1'b1;
      end
    end
  end

  // Find the owner of the target lane context in the bank being read
  always_comb begin
    owner_found = 1'b0;
    owner_context = '0;
    for (int c = 31; c >= 0; c--) begin
      if (command_enable_q && table_read_row[c] == {1'b1, command_lane_q, command_context_q} && {table_read_bank, 5'(c)} != command_global_q) begin
        owner_found = 1'b1;
        owner_context = 5'(c);
      end
    end
  end

  // Run remaps one at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      command_global_q <= '0;
      command_enable_q <= 1'b0;
      command_lane_q <= '0;
      command_context_q <= '0;
      old_valid_q <= 1'b0;
      old_lane_q <= '0;
      old_context_q <= '0;
      owner_valid_q <= 1'b0;
      owner_global_q <= '0;
      wait_old_q <= 1'b0;
      wait_owner_q <= 1'b0;
      table_write <= 1'b0;
      table_index <= '0;
      table_entry <= '0;
      table_read_bank <= '0;
      marker_request <= 1'b0;
      marker_settings <= 1'b0;
      marker_input <= '0;
      marker_lane <= '0;
      marker_context <= '0;
      reverse_write <= 1'b0;
      reverse_lane <= '0;
      reverse_context <= '0;
      reverse_global <= '0;
    end else begin
      table_write <= 1'b0;
      reverse_write <= 1'b0;

      if (old_returned) begin
        wait_old_q <= 1'b0;
      end
      if (owner_returned) begin
        wait_owner_q <= 1'b0;
      end

      case (state_q)
        IDLE: begin
          if (queue_pop) begin
            command_global_q <= queue_q[queue_read_q][14:8];
            command_enable_q <= queue_q[queue_read_q][7];
            command_lane_q <= queue_q[queue_read_q][6:5];
            command_context_q <= queue_q[queue_read_q][4:0];
            old_valid_q <= 1'b0;
            owner_valid_q <= 1'b0;
            table_read_bank <= '0;
            state_q <= SCAN;
          end
        end

        // Scan the table one input at a time for the old place and the owner of the target
        SCAN: begin
          table_read_bank <= table_read_bank + 2'd1;
          if (table_read_bank == command_global_q[6:5]) begin
            old_valid_q <= table_read_row[command_global_q[4:0]][7];
            old_lane_q <= table_read_row[command_global_q[4:0]][6:5];
            old_context_q <= table_read_row[command_global_q[4:0]][4:0];
          end
          if (owner_found) begin
            owner_valid_q <= 1'b1;
            owner_global_q <= {table_read_bank, owner_context};
          end
          if (table_read_bank == 2'd3) begin
            state_q <= UNMAP_SELF;
          end
        end

        UNMAP_SELF: begin
          table_write <= 1'b1;
          table_index <= command_global_q;
          table_entry <= '0;
          state_q <= UNMAP_OWNER;
        end

        // Unmap the owner, and drain each lane context with the narrow
        // settings word and then the marker, so that a wide slot of the old
        // channel is given back before the new one's words arrive
        UNMAP_OWNER: begin
          table_write <= owner_valid_q;
          table_index <= owner_global_q;
          table_entry <= '0;
          marker_request <= old_valid_q;
          marker_settings <= 1'b1;
          marker_input <= command_global_q[6:5];
          marker_lane <= old_lane_q;
          marker_context <= old_context_q;
          wait_old_q <= old_valid_q;
          state_q <= MARK_OLD;
        end

        MARK_OLD: begin
          if (marker_request && marker_done && marker_settings) begin
            marker_settings <= 1'b0;
          end else if (!marker_request || marker_done) begin
            marker_request <= owner_valid_q;
            marker_settings <= 1'b1;
            marker_input <= owner_global_q[6:5];
            marker_lane <= command_lane_q;
            marker_context <= command_context_q;
            wait_owner_q <= owner_valid_q;
            state_q <= MARK_OWNER;
          end
        end

        MARK_OWNER: begin
          if (marker_request && marker_done && marker_settings) begin
            marker_settings <= 1'b0;
          end else if (!marker_request || marker_done) begin
            marker_request <= 1'b0;
            state_q <= DRAIN;
          end
        end

        // Wait for both markers
        DRAIN: begin
          if (!wait_old_q && !wait_owner_q) begin
            reverse_write <= command_enable_q;
            reverse_lane <= command_lane_q;
            reverse_context <= command_context_q;
            reverse_global <= command_global_q;
            state_q <= TABLE_SET;
          end
        end

        // Admit the new words
        TABLE_SET: begin
          table_write <= 1'b1;
          table_index <= command_global_q;
          table_entry <= {command_enable_q, command_lane_q, command_context_q};
          state_q <= IDLE;
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

endmodule
