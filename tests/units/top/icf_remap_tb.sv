// Remap testbench: router, decoder and merge with lane models

`timescale 1ns / 1ps

module icf_remap_tb;

  localparam real HALF_PERIOD = 3.61685;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic [3:0]       eq_valid = '0;
  logic [3:0][31:0] eq_data = '0;
  logic [3:0]       dec_valid;
  logic [3:0][39:0] dec_data;

  logic [3:0]       word_valid;
  logic [3:0][31:0] word_data;
  logic [3:0]       request_valid;
  logic [3:0][4:0]  request_context;
  logic [3:0][1:0]  request_kind;
  logic [3:0][24:0] request_payload;
  logic [3:0]       request_drop;
  logic             table_write;
  logic [6:0]       table_index;
  logic [7:0]       table_entry;
  logic [1:0]       table_read_bank;
  logic [31:0][7:0] table_read_row;
  logic             marker_request;
  logic             marker_settings;
  logic [1:0]       marker_input;
  logic [1:0]       marker_lane;
  logic [4:0]       marker_context;
  logic             marker_done;
  logic [3:0]       marker_seen;
  logic [3:0][4:0]  marker_seen_context;
  logic             reverse_write;
  logic [1:0]       reverse_lane;
  logic [4:0]       reverse_context;
  logic [6:0]       reverse_global;
  logic             stats_command;
  logic             stats_switch;
  logic             stats_auto;
  logic [3:0]       stats_code;
  logic             snapshot_request = 1'b0;
  logic             snapshot_valid;
  logic [3:0][15:0] snapshot_count;
  logic [3:0]       update_valid;
  logic [3:0]       uncancelled_valid;
  logic [3:0]       offer_take;
  logic [3:0]       lane_in_valid;
  logic [3:0][31:0] lane_in_data;
  logic [3:0]       lane_in_ready;
  logic [3:0]       lane_out_valid;
  logic [3:0][39:0] lane_out_data;

  icf_ctx_router u_router (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .eq_valid         (eq_valid),
    .eq_data          (eq_data),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .request_valid    (request_valid),
    .request_context  (request_context),
    .request_kind     (request_kind),
    .request_payload  (request_payload),
    .request_drop     (request_drop),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_entry      (table_entry),
    .table_read_bank  (table_read_bank),
    .table_read_row   (table_read_row),
    .marker_request   (marker_request),
    .marker_settings  (marker_settings),
    .marker_input     (marker_input),
    .marker_lane      (marker_lane),
    .marker_context   (marker_context),
    .marker_done      (marker_done),
    .snapshot_request (snapshot_request),
    .snapshot_valid   (snapshot_valid),
    .snapshot_count   (snapshot_count),
    .lane_valid       (lane_in_valid),
    .lane_data        (lane_in_data),
    .lane_ready       (lane_in_ready)
  );

  icf_cfg_decoder u_decoder (
    .clk                  (clk),
    .rst_n                (rst_n),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .request_valid        (request_valid),
    .request_context      (request_context),
    .request_kind         (request_kind),
    .request_payload      (request_payload),
    .request_drop         (request_drop),
    .table_write          (table_write),
    .table_index          (table_index),
    .table_entry          (table_entry),
    .table_read_bank      (table_read_bank),
    .table_read_row       (table_read_row),
    .marker_request       (marker_request),
    .marker_settings      (marker_settings),
    .marker_input         (marker_input),
    .marker_lane          (marker_lane),
    .marker_context       (marker_context),
    .marker_done          (marker_done),
    .marker_seen          (marker_seen),
    .marker_seen_context  (marker_seen_context),
    .reverse_write        (reverse_write),
    .reverse_lane         (reverse_lane),
    .reverse_context      (reverse_context),
    .reverse_global       (reverse_global),
    .stats_command        (stats_command),
    .stats_switch         (stats_switch),
    .stats_auto           (stats_auto),
    .stats_code           (stats_code)
  );

  icf_out_merge u_merge (
    .clk                  (clk),
    .rst_n                (rst_n),
    .lane_valid           (lane_out_valid),
    .lane_data            (lane_out_data),
    .reverse_write        (reverse_write),
    .reverse_lane         (reverse_lane),
    .reverse_context      (reverse_context),
    .reverse_global       (reverse_global),
    .marker_seen          (marker_seen),
    .marker_seen_context  (marker_seen_context),
    .update_valid         (update_valid),
    .uncancelled_valid    (uncancelled_valid),
    .offer_valid          (4'd0),
    .offer_data           ('0),
    .offer_take           (offer_take),
    .dec_valid            (dec_valid),
    .dec_data             (dec_data)
  );

  for (genvar l = 0; l < 4; l++) begin : gen_lane
    lane_model u_lane (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (lane_in_valid[l]),
      .in_data   (lane_in_data[l]),
      .in_ready  (lane_in_ready[l]),
      .out_valid (lane_out_valid[l]),
      .out_data  (lane_out_data[l])
    );
  end

  always #(HALF_PERIOD) clk = ~clk;

  localparam int A = 5;
  localparam int B = 32 + 9;
  localparam int C = 64 + 3;
  localparam int D = 96 + 20;

  // Bench state
  logic [31:0] pending [4][$];
  logic [24:0] sent [128][$];
  logic [39:0] decisions [4][$];
  int          owner [4][32];
  bit          marker_between [4][32];
  bit          sends_settings [128];
  int          sequence_number [128];
  int          sent_count [4];
  int          taken_count [4];
  int          reported [4];
  int          decided [128];
  int          by_lane [4][128];
  int          errors = 0;
  int          markers = 0;
  int          moved_settings = 0;
  bit          narrow_pending [4][32];
  int          narrow_drains = 0;
  int          uncancelled_seen = 0;
  int          updates_due [4];
  int          updates_seen [4];
  int          uncancelled_due [4];
  int          uncancelled_counted [4];

  function automatic logic [31:0] map_word(input logic [6:0] global_context, input logic enable, input logic [1:0] lane, input logic [4:0] context_number);
    return {2'd1, 4'd1, global_context, enable, lane, context_number, 11'd0};
  endfunction

  // A symbol carries its global_context context in I[10:4] and a sequence number elsewhere
  function automatic logic [31:0] symbol_word(input logic [6:0] global_context);
    logic [15:0] number;
    number = 16'(sequence_number[global_context]);
    sequence_number[global_context]++;
    return {2'd0, global_context[4:0], 1'($urandom()), 1'b0, global_context, number[15:12], number[11:0]};
  endfunction

  task automatic send(input int input_number, input logic [31:0] word);
    pending[input_number].push_back(word);
    if (word[31:30] == 2'd0 || (word[31:30] == 2'd1 && (word[29:26] == 4'd2 || word[29:26] == 4'd3))) begin
      sent_count[input_number]++;
    end
    if (word[31:30] == 2'd0) begin
      sent[{2'(input_number), word[29:25]}].push_back(word[24:0]);
    end
  endtask

  always @(negedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (pending[i].size() != 0) begin
        eq_valid[i] <= 1'b1;
        eq_data[i] <= pending[i].pop_front();
      end else begin
        eq_valid[i] <= 1'b0;
        eq_data[i] <= 32'($urandom());
      end
    end
  end

  // Take a settings word of the owner of a lane context. Only B sends
  // settings, so a settings word belongs to B or follows a marker into B's
  // new place.
  function automatic void owner_settings(input int l, input logic [4:0] lane_context, input logic [31:0] word);
    int global_context;
    global_context = owner[l][lane_context];
    if (marker_between[l][lane_context] && l == 1 && lane_context == 7) begin
      taken_count[B / 32]++;
      moved_settings++;
    end else if (!marker_between[l][lane_context] && global_context >= 0 && sends_settings[global_context]) begin
      taken_count[global_context / 32]++;
      if (l == 1) begin
        moved_settings++;
      end
    end else begin
      errors++;
      $display("ERROR: lane %0d context %0d took settings %h that its owner %0d never sent", l, lane_context, word, global_context);
    end
  endfunction

  // Lane side: order within each global context, owners and markers. A
  // settings word with every field zero is held until the next word of its
  // lane context shows whether it is the narrow settings word of a drain,
  // which every marker must follow.
  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (rst_n && lane_in_valid[l] && lane_in_ready[l]) begin
        logic [31:0] word;
        logic [4:0]  lane_context;
        word = lane_in_data[l];
        lane_context = word[29:25];
        if (narrow_pending[l][lane_context] && word[31:30] != 2'd3) begin
          owner_settings(l, lane_context, {2'd1, lane_context, 25'd0});
          narrow_pending[l][lane_context] = 1'b0;
        end
        case (word[31:30])
          2'd0: begin
            int global_context;
            global_context = int'(word[22:16]);
            taken_count[global_context / 32]++;
            if (owner[l][lane_context] != global_context) begin
              if (owner[l][lane_context] >= 0 && !marker_between[l][lane_context]) begin
                errors++;
                $display("ERROR: lane %0d context %0d passed from %0d to %0d without a marker", l, lane_context, owner[l][lane_context], global_context);
              end
              owner[l][lane_context] = global_context;
            end
            marker_between[l][lane_context] = 1'b0;
            while (sent[global_context].size() != 0 && sent[global_context][0] != word[24:0]) begin
              void'(sent[global_context].pop_front());
            end
            if (sent[global_context].size() == 0) begin
              errors++;
              $display("ERROR: lane %0d took symbol %h of %0d out of order", l, word, global_context);
            end else begin
              void'(sent[global_context].pop_front());
            end
            decisions[l].push_back({word[0] ? 2'd3 : 2'd0, word[22:16], word[24], word[23:20], word[11:8], word[22:12], word[10:0]});
          end
          2'd3: begin
            markers++;
            if (!narrow_pending[l][lane_context]) begin
              errors++;
              $display("ERROR: lane %0d context %0d took a marker without the narrow settings word ahead", l, lane_context);
            end else begin
              narrow_drains++;
            end
            narrow_pending[l][lane_context] = 1'b0;
            marker_between[l][lane_context] = 1'b1;
          end
          2'd1: begin
            if (word[24:0] == '0) begin
              narrow_pending[l][lane_context] = 1'b1;
            end else begin
              owner_settings(l, lane_context, word);
            end
          end
          default: begin
            errors++;
            $display("ERROR: lane %0d context %0d took a clear %h that no input sent", l, lane_context, word);
          end
        endcase
      end
    end
  end

  // Output side: every decision once, in lane order, with its own tag, and an
  // uncancelled decision as kind 3. Each cancelled burst decision goes to the
  // statistics, and each of kind 3 only to the lane's count.
  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (rst_n && update_valid[l]) begin
        updates_seen[l]++;
      end
      if (rst_n && uncancelled_valid[l]) begin
        uncancelled_counted[l]++;
      end
      if (rst_n && dec_valid[l]) begin
        if (dec_data[l][39:38] == 2'd1 || dec_data[l][39:38] == 2'd2) begin
          errors++;
          $display("ERROR: dec%0d carried kind %0d", l, dec_data[l][39:38]);
        end else if (decisions[l].size() == 0) begin
          errors++;
          $display("ERROR: dec%0d carried an unexpected decision %h", l, dec_data[l]);
        end else begin
          logic [39:0] want;
          want = decisions[l].pop_front();
          if (dec_data[l] != want) begin
            errors++;
            $display("ERROR: dec%0d carried %h, expected %h", l, dec_data[l], want);
          end
          decided[dec_data[l][37:31]]++;
          by_lane[l][dec_data[l][37:31]]++;
          if (dec_data[l][39:38] == 2'd0 && !dec_data[l][30]) begin
            updates_due[l]++;
          end
          if (dec_data[l][39:38] == 2'd3) begin
            uncancelled_due[l]++;
            uncancelled_seen++;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (snapshot_valid) begin
      for (int i = 0; i < 4; i++) begin
        reported[i] += int'(snapshot_count[i]);
      end
    end
  end

  task automatic settle();
    bit busy;
    do begin
      busy = 1'b0;
      repeat (400) @(negedge clk);
      for (int i = 0; i < 4; i++) begin
        busy = busy || pending[i].size() != 0;
      end
    end while (busy);
    repeat (800) @(negedge clk);
  endtask

  // Run symbols of the given contexts, one word every few clocks each
  task automatic traffic(input int global_a, input int global_b, input int clocks);
    for (int t = 0; t < clocks; t += 6) begin
      if (global_a >= 0) begin
        send(global_a / 32, symbol_word(7'(global_a)));
      end
      if (global_b >= 0 && t % 12 == 0) begin
        send(global_b / 32, symbol_word(7'(global_b)));
      end
      repeat (6) @(negedge clk);
    end
  endtask

  task automatic expect_tags(input int lane, input int global_context, input int at_least, input string what);
    if (by_lane[lane][global_context] < at_least) begin
      errors++;
      $display("ERROR: %s: dec%0d carried %0d decisions of %0d", what, lane, by_lane[lane][global_context], global_context);
    end else begin
      $display("remap: %s: dec%0d carried %0d decisions of %0d", what, lane, by_lane[lane][global_context], global_context);
    end
  endtask

  initial begin
    for (int l = 0; l < 4; l++) begin
      for (int c = 0; c < 32; c++) begin
        owner[l][c] = -1;
      end
    end
    sends_settings[B] = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    $display("remap: first maps");
    send(0, map_word(7'(A), 1'b1, 2'd1, 5'd7));
    send(1, map_word(7'(B), 1'b1, 2'd2, 5'd4));
    send(2, map_word(7'(C), 1'b1, 2'd1, 5'd8));
    send(3, map_word(7'(D), 1'b1, 2'd0, 5'd0));
    repeat (700) @(negedge clk);
    fork
      traffic(A, C, 600);
      traffic(B, D, 600);
    join

    // Move B onto A's lane context while both have symbols in flight
    $display("remap: B takes over A's lane context");
    fork
      traffic(A, C, 2400);
      traffic(B, D, 2400);
      begin
        repeat (200) @(negedge clk);
        send(2, map_word(7'(B), 1'b1, 2'd1, 5'd7));
        for (int n = 0; n < 200; n++) begin
          send(1, {2'd1, 4'd2, 5'd9, 3'(n), 3'(n >> 3), 1'(n), 14'd0});
          repeat (9) @(negedge clk);
        end
      end
    join
    settle();
    expect_tags(1, A, 10, "old owner kept its tag");
    expect_tags(2, B, 10, "B before the move");
    expect_tags(1, B, 10, "B after the move");
    $display("remap: %0d settings of B reached its new lane context", moved_settings);
    if (moved_settings < 5) begin
      errors++;
    end

    // Unmap C, and move D to a free lane context
    $display("remap: unmap C, move D");
    fork
      traffic(C, D, 2400);
      begin
        repeat (150) @(negedge clk);
        send(0, map_word(7'(C), 1'b0, 2'd0, 5'd0));
        repeat (150) @(negedge clk);
        send(3, map_word(7'(D), 1'b1, 2'd3, 5'd31));
      end
    join
    settle();
    expect_tags(1, C, 10, "C before the unmap");
    expect_tags(0, D, 10, "D before the move");
    expect_tags(3, D, 10, "D after the move");

    // Four commands in one clock run in input order
    $display("remap: four queued commands");
    send(0, map_word(7'(C), 1'b1, 2'd2, 5'd4));
    send(1, map_word(7'(A), 1'b1, 2'd2, 5'd5));
    send(2, map_word(7'(D), 1'b1, 2'd2, 5'd4));
    send(3, map_word(7'(A), 1'b1, 2'd0, 5'd0));
    fork
      traffic(C, A, 2000);
      traffic(D, B, 2000);
    join
    settle();
    expect_tags(0, A, 10, "A after the queued moves");
    expect_tags(2, D, 10, "D after the queued moves");

    // Symbols sent to C after D took its lane context are dropped
    $display("remap: drop counts");
    @(negedge clk);
    snapshot_request = 1'b1;
    @(negedge clk);
    snapshot_request = 1'b0;
    repeat (3) @(negedge clk);
    for (int i = 0; i < 4; i++) begin
      if (reported[i] != sent_count[i] - taken_count[i]) begin
        errors++;
        $display("ERROR: input %0d: %0d sent, %0d taken, %0d reported dropped", i, sent_count[i], taken_count[i], reported[i]);
      end else begin
        $display("remap: input %0d: %0d sent, %0d taken, %0d dropped", i, sent_count[i], taken_count[i], reported[i]);
      end
    end
    for (int l = 0; l < 4; l++) begin
      if (decisions[l].size() != 0) begin
        errors++;
        $display("ERROR: lane %0d has %0d decisions missing at dec%0d", l, decisions[l].size(), l);
      end
    end
    for (int l = 0; l < 4; l++) begin
      if (updates_seen[l] != updates_due[l] || uncancelled_counted[l] != uncancelled_due[l]) begin
        errors++;
        $display("ERROR: lane %0d: %0d statistics updates and %0d uncancelled counts, expected %0d and %0d", l,
                 updates_seen[l], uncancelled_counted[l], updates_due[l], uncancelled_due[l]);
      end
    end
    $display("remap: %0d decisions of kind 3, %0d drains with the narrow settings word ahead of the marker",
             uncancelled_seen, narrow_drains);
    if (markers < 5 || uncancelled_seen == 0) begin
      errors++;
    end

    $display("remap: %0d markers, %0d errors", markers, errors);
    if (errors == 0) begin
      $display("PASS icf_remap_tb");
    end else begin
      $display("FAIL icf_remap_tb");
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL icf_remap_tb: watchdog");
    $fatal(1);
  end

endmodule
