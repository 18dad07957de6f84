// Router and decoder unit testbench

`timescale 1ns / 1ps

module icf_ctx_router_tb;

  localparam real HALF_PERIOD = 3.61685;
  localparam int  MAP_CLOCKS = 12;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             test_mode = 1'b0;
  logic [3:0]       eq_valid = '0;
  logic [3:0][31:0] eq_data = '0;
  logic [3:0]       lane_ready = '0;
  logic [3:0]       lane_valid;
  logic [3:0][31:0] lane_data;
  logic             snapshot_request = 1'b0;
  logic             snapshot_valid;
  logic [3:0][15:0] snapshot_count;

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
  logic             reverse_write;
  logic [1:0]       reverse_lane;
  logic [4:0]       reverse_context;
  logic [6:0]       reverse_global;
  logic             stats_command;
  logic             stats_switch;
  logic             stats_auto;
  logic [3:0]       stats_code;

  icf_ctx_router u_router (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (test_mode),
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
    .lane_valid       (lane_valid),
    .lane_data        (lane_data),
    .lane_ready       (lane_ready)
  );

  // No lane returns markers here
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
    .marker_seen          (4'd0),
    .marker_seen_context  ('0),
    .reverse_write        (reverse_write),
    .reverse_lane         (reverse_lane),
    .reverse_context      (reverse_context),
    .reverse_global       (reverse_global),
    .stats_command        (stats_command),
    .stats_switch         (stats_switch),
    .stats_auto           (stats_auto),
    .stats_code           (stats_code)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // Bench state
  logic [31:0] expected [4][4][$];
  logic [31:0] pending [4][$];
  bit          mapped [128];
  int          rate [4];
  int          ready_rate [4];
  int          known_drops [4];
  int          fifo_drops [4];
  int          reported [4];
  int          received [4];
  int          in_flight [4];
  int          flight_limit = 0;
  int          paired_clocks = 0;
  int          errors = 0;
  int          settings_checked = 0;

  // Word builders
  function automatic logic [31:0] map_word(input logic [6:0] global_context, input logic enable, input logic [1:0] lane, input logic [4:0] context_number);
    return {2'd1, 4'd1, global_context, enable, lane, context_number, 11'd0};
  endfunction

  function automatic logic [31:0] settings_word(input logic [4:0] context_number, input logic [2:0] constellation, input logic [2:0] step, input logic wide);
    return {2'd1, 4'd2, context_number, constellation, step, wide, 14'd0};
  endfunction

  function automatic logic [31:0] clear_word(input logic [4:0] context_number);
    return {2'd1, 4'd3, context_number, 21'd0};
  endfunction

  function automatic logic [31:0] symbol_word(input logic [4:0] context_number);
    return {2'd0, context_number, 25'($urandom())};
  endfunction

  function automatic logic [1:0] lane_of(input logic [4:0] context_number);
    return context_number[4:3];
  endfunction

  function automatic logic [4:0] lane_context_of(input int input_number, input logic [4:0] context_number);
    return {2'(input_number), context_number[2:0]};
  endfunction

  // Queue a word and what the lane must see of it
  task automatic send(input int input_number, input logic [31:0] word);
    logic [4:0]  context_number;
    logic [31:0] lane_word;
    bit          routable;

    pending[input_number].push_back(word);
    routable = 1'b0;
    context_number = word[29:25];
    if (word[31:30] == 2'd0) begin
      routable = 1'b1;
      lane_word = {2'd0, lane_context_of(input_number, context_number), word[24:0]};
    end else if (word[31:30] == 2'd1 && word[29:26] == 4'd2) begin
      routable = 1'b1;
      context_number = word[25:21];
      lane_word = {2'd1, lane_context_of(input_number, context_number), word[20:14], 18'd0};
    end else if (word[31:30] == 2'd1 && word[29:26] == 4'd3) begin
      routable = 1'b1;
      context_number = word[25:21];
      lane_word = {2'd2, lane_context_of(input_number, context_number), 25'd0};
    end else if (word[31:30] == 2'd1 && (word[29:26] == 4'd1 || word[29:26] == 4'd4)) begin
      routable = 1'b0;
    end else begin
      known_drops[input_number]++;
    end
    if (routable) begin
      if (mapped[{2'(input_number), context_number}]) begin
        expected[input_number][lane_of(context_number)].push_back(lane_word);
      end else begin
        known_drops[input_number]++;
      end
    end
  endtask

  // Drive the inputs. Under a flight limit the inputs send together, and only
  // while each has fewer than that many words on their way to a lane, so that
  // no FIFO can be full.
  always @(negedge clk) begin
    bit room;
    int sending;
    room = 1'b1;
    sending = 0;
    for (int i = 0; i < 4; i++) begin
      if (flight_limit != 0 && pending[i].size() != 0 && in_flight[i] >= flight_limit) begin
        room = 1'b0;
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (room && pending[i].size() != 0 && $urandom_range(99) < rate[i]) begin
        eq_valid[i] <= 1'b1;
        eq_data[i] <= pending[i].pop_front();
        in_flight[i]++;
        sending++;
      end else begin
        eq_valid[i] <= 1'b0;
        eq_data[i] <= 32'($urandom());
      end
      lane_ready[i] <= $urandom_range(99) < ready_rate[i];
    end
    if (sending > 1) begin
      paired_clocks++;
    end
  end

  // Check every word a lane takes against its FIFO's order
  always @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (rst_n && lane_valid[l] && lane_ready[l]) begin
        int i;
        int skipped;
        i = int'(lane_data[l][29:28]);
        skipped = 0;
        while (expected[i][l].size() != 0 && expected[i][l][0] != lane_data[l]) begin
          void'(expected[i][l].pop_front());
          skipped++;
        end
        if (expected[i][l].size() == 0) begin
          errors++;
          if (errors <= 20) begin
            $display("ERROR: lane %0d took %h, not expected from input %0d", l, lane_data[l], i);
          end
        end else begin
          void'(expected[i][l].pop_front());
          fifo_drops[i] += skipped;
          received[i]++;
          in_flight[i] -= skipped + 1;
          if (lane_data[l][31:30] == 2'd1) begin
            settings_checked++;
          end
        end
      end
    end
  end

  // Collect drop counts
  always @(posedge clk) begin
    if (snapshot_valid) begin
      for (int i = 0; i < 4; i++) begin
        reported[i] += int'(snapshot_count[i]);
      end
    end
  end

  task automatic take_snapshot();
    @(negedge clk);
    snapshot_request = 1'b1;
    @(negedge clk);
    snapshot_request = 1'b0;
    @(negedge clk);
  endtask

  task automatic wait_idle(input int clocks);
    bit busy;
    do begin
      busy = 1'b0;
      repeat (clocks) @(negedge clk);
      for (int i = 0; i < 4; i++) begin
        if (pending[i].size() != 0) begin
          busy = 1'b1;
        end
      end
    end while (busy);
    repeat (clocks) @(negedge clk);
  endtask

  // Every word sent and not taken by a lane must have been counted
  task automatic check_drops(input string phase);
    take_snapshot();
    for (int i = 0; i < 4; i++) begin
      for (int l = 0; l < 4; l++) begin
        fifo_drops[i] += expected[i][l].size();
        expected[i][l].delete();
      end
      if (reported[i] != known_drops[i] + fifo_drops[i]) begin
        errors++;
        $display("ERROR: %s: input %0d reported %0d drops, expected %0d + %0d", phase, i, reported[i], known_drops[i], fifo_drops[i]);
      end
      reported[i] = 0;
      known_drops[i] = 0;
      fifo_drops[i] = 0;
    end
  endtask

  task automatic set_rates(input int input_rate, input int lane_rate);
    for (int i = 0; i < 4; i++) begin
      rate[i] = input_rate;
      ready_rate[i] = lane_rate;
    end
  endtask

  initial begin
    int taken;

    set_rates(100, 100);
    repeat (5) @(negedge clk);
    rst_n = 1'b1;

    // Map every context except 31, four commands in one clock
    $display("router: mapping 124 contexts");
    for (int c = 0; c < 31; c++) begin
      for (int i = 0; i < 4; i++) begin
        send(i, map_word({2'(i), 5'(c)}, 1'b1, lane_of(5'(c)), lane_context_of(i, 5'(c))));
      end
      // A fifth command in the next clock finds the queue full
      if (c == 0) begin
        send(2, map_word({2'd3, 5'd31}, 1'b1, 2'd3, 5'd31));
        known_drops[2]++;
      end
      repeat (600) @(negedge clk);
    end
    for (int g = 0; g < 128; g++) begin
      mapped[g] = g[4:0] != 5'd31;
    end

    // Symbols, settings and clears, with settings and a clear right behind a symbol
    $display("router: ordered traffic on all inputs");
    set_rates(30, 90);
    for (int n = 0; n < 3000; n++) begin
      int i;
      logic [4:0] c;
      i = $urandom_range(3);
      c = 5'($urandom_range(31));
      case ($urandom_range(9))
        0: begin
          send(i, symbol_word(c));
          send(i, settings_word(c, 3'($urandom()), 3'($urandom()), 1'($urandom())));
          send(i, clear_word(c));
          send(i, symbol_word(c));
        end
        1: send(i, settings_word(c, 3'($urandom()), 3'($urandom()), 1'($urandom())));
        2: send(i, clear_word(c));
        3: send(i, {2'($urandom_range(2, 3)), 30'($urandom())});
        4: send(i, {2'd1, 4'($urandom_range(5, 15)), 26'($urandom())});
        5: send(i, {2'd1, 4'd0, 26'($urandom())});
        default: send(i, symbol_word(c));
      endcase
    end
    wait_idle(100);
    for (int i = 0; i < 4; i++) begin
      int missing;
      missing = fifo_drops[i];
      for (int l = 0; l < 4; l++) begin
        missing += expected[i][l].size();
      end
      if (missing != 0) begin
        errors++;
        $display("ERROR: input %0d lost %0d words with room in its FIFO", i, missing);
      end
    end
    check_drops("ordered traffic");
    $display("router: %0d settings words checked in order", settings_checked);

    // Four inputs fill their FIFOs to lane 0 while it is not ready
    $display("router: four inputs into one stalled lane");
    set_rates(100, 0);
    for (int i = 0; i < 4; i++) begin
      received[i] = 0;
      for (int n = 0; n < 40; n++) begin
        send(i, symbol_word(5'($urandom_range(7))));
      end
    end
    wait_idle(20);
    ready_rate[0] = 100;
    repeat (40) @(negedge clk);
    taken = 0;
    for (int i = 0; i < 4; i++) begin
      taken += received[i];
    end
    if (taken != 17) begin
      errors++;
      $display("ERROR: lane 0 took %0d words, expected four FIFOs of four and one held", taken);
    end
    check_drops("stalled lane");

    // Snapshots while drops happen in every clock
    $display("router: snapshots in mid drop");
    set_rates(100, 0);
    ready_rate[2] = 40;
    for (int n = 0; n < 400; n++) begin
      send(1, symbol_word(5'($urandom_range(7))));
      send(3, symbol_word(5'($urandom_range(16, 23))));
    end
    for (int n = 0; n < 12; n++) begin
      repeat ($urandom_range(3, 40)) @(negedge clk);
      take_snapshot();
    end
    wait_idle(10);
    set_rates(100, 100);
    repeat (40) @(negedge clk);
    check_drops("snapshots in mid drop");

    // Capture mode: inputs 1 and 2 into lane 1 in the same clocks, each
    // keeping at most four words on their way, while the lane takes a word in
    // half of the clocks. Every word must arrive, in order within its input.
    $display("router: capture mode, two inputs into one lane");
    test_mode = 1'b1;
    set_rates(100, 100);
    ready_rate[1] = 50;
    for (int i = 0; i < 4; i++) begin
      in_flight[i] = 0;
      received[i] = 0;
    end
    flight_limit = 4;
    paired_clocks = 0;
    for (int n = 0; n < 3000; n++) begin
      for (int i = 1; i <= 2; i++) begin
        logic [4:0] c;
        c = 5'($urandom_range(8, 15));
        case ($urandom_range(7))
          0: send(i, settings_word(c, 3'($urandom()), 3'($urandom()), 1'($urandom())));
          1: send(i, clear_word(c));
          default: send(i, symbol_word(c));
        endcase
      end
    end

    // Lost words keep their input waiting, so give up after a time
    for (int t = 0; t < 40000 && (pending[1].size() != 0 || pending[2].size() != 0); t++) begin
      @(negedge clk);
    end
    if (pending[1].size() != 0 || pending[2].size() != 0) begin
      errors++;
      $display("ERROR: capture mode: inputs stalled with %0d and %0d words unsent", pending[1].size(), pending[2].size());
      pending[1].delete();
      pending[2].delete();
    end
    wait_idle(100);
    flight_limit = 0;
    $display("router: %0d clocks with both inputs sending, %0d and %0d words taken", paired_clocks, received[1], received[2]);
    if (paired_clocks < 1000) begin
      errors++;
      $display("ERROR: capture mode: only %0d clocks with both inputs sending", paired_clocks);
    end
    for (int i = 1; i <= 2; i++) begin
      if (received[i] != 3000 || fifo_drops[i] != 0 || expected[i][1].size() != 0) begin
        errors++;
        $display("ERROR: capture mode: input %0d delivered %0d of 3000 words, %0d skipped and %0d missing", i, received[i], fifo_drops[i], expected[i][1].size());
      end
    end
    check_drops("capture mode");

    // Capture mode: both inputs fill their FIFOs to the stalled lane in the
    // same clocks. Each FIFO keeps its first four words and the lane register
    // one more, and every later word is dropped and counted.
    $display("router: capture mode, two inputs into one stalled lane");
    ready_rate[1] = 0;
    repeat (4) @(negedge clk);
    for (int i = 1; i <= 2; i++) begin
      received[i] = 0;
      for (int n = 0; n < 10; n++) begin
        send(i, symbol_word(5'($urandom_range(8, 15))));
      end
    end
    wait_idle(20);
    ready_rate[1] = 100;
    repeat (40) @(negedge clk);
    $display("router: stalled lane took %0d and %0d words", received[1], received[2]);
    if (received[1] + received[2] != 9 || received[1] < 4 || received[2] < 4 || fifo_drops[1] != 0 || fifo_drops[2] != 0) begin
      errors++;
      $display("ERROR: capture mode: stalled lane took %0d and %0d words with %0d and %0d skipped, expected the first four of each and one held",
               received[1], received[2], fifo_drops[1], fifo_drops[2]);
    end
    check_drops("capture mode, stalled lane");
    test_mode = 1'b0;

    // A map command of a free lane context admits words a fixed number of clocks later
    $display("router: map latency");
    set_rates(100, 100);
    send(1, map_word({2'd1, 5'd31}, 1'b1, 2'd3, 5'd15));
    mapped[{2'd1, 5'd31}] = 1'b1;
    for (int n = 0; n < 40; n++) begin
      send(1, symbol_word(5'd31));
    end
    wait_idle(20);
    $display("router: %0d symbols dropped behind the map command", fifo_drops[1]);
    if (fifo_drops[1] != MAP_CLOCKS) begin
      errors++;
      $display("ERROR: the map command admitted words after %0d clocks, expected %0d", fifo_drops[1] + 1, MAP_CLOCKS + 1);
    end
    known_drops[1] += fifo_drops[1];
    fifo_drops[1] = 0;
    check_drops("map latency");

    // Saturate one counter
    $display("router: counter saturation");
    for (int n = 0; n < 70000; n++) begin
      send(3, symbol_word(5'd31));
    end
    wait_idle(10);
    take_snapshot();
    if (reported[3] != 32'hffff) begin
      errors++;
      $display("ERROR: saturated count reads %0d", reported[3]);
    end
    reported[3] = 0;
    known_drops[3] = 0;
    check_drops("saturation");

    // Reset in mid traffic, then a word in the first clock after it
    $display("router: reset in mid traffic");
    set_rates(100, 50);
    for (int n = 0; n < 100; n++) begin
      send(0, symbol_word(5'($urandom_range(30))));
    end
    repeat (20) @(negedge clk);
    rst_n = 1'b0;
    for (int i = 0; i < 4; i++) begin
      pending[i].delete();
      for (int l = 0; l < 4; l++) begin
        expected[i][l].delete();
      end
      known_drops[i] = 0;
      fifo_drops[i] = 0;
    end
    for (int g = 0; g < 128; g++) begin
      mapped[g] = 1'b0;
    end
    repeat (4) @(negedge clk);
    if (lane_valid != 4'd0) begin
      errors++;
      $display("ERROR: lane_valid high during reset");
    end
    rst_n = 1'b1;
    send(1, symbol_word(5'd2));
    send(1, map_word(7'd34, 1'b1, 2'd0, 5'd10));
    repeat (200) @(negedge clk);
    mapped[34] = 1'b1;
    send(1, symbol_word(5'd2));
    expected[1][0].delete();
    expected[1][0].push_back({2'd0, 5'd10, pending[1][0][24:0]});
    wait_idle(20);
    check_drops("after reset");

    $display("router: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS icf_ctx_router_tb");
    end else begin
      $display("FAIL icf_ctx_router_tb");
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL icf_ctx_router_tb: watchdog");
    $fatal(1);
  end

endmodule
