// Statistics unit testbench

`timescale 1ns / 1ps

module icf_err_stats_tb;

  localparam real HALF_PERIOD = 3.61685;
  localparam int  SPACING = 8;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             test_mode = 1'b0;
  logic [3:0]       update_valid = '0;
  logic [3:0][6:0]  update_context = '0;
  logic [3:0][10:0] update_soft_i = '0;
  logic [3:0][10:0] update_soft_q = '0;
  logic [3:0]       uncancelled_valid = '0;
  logic             command = 1'b0;
  logic             command_switch = 1'b0;
  logic             command_auto = 1'b0;
  logic [3:0]       command_code = '0;
  logic             snapshot_request;
  logic             snapshot_valid = 1'b0;
  logic [3:0][15:0] snapshot_count = '0;
  logic [3:0]       offer_valid;
  logic [3:0][39:0] offer_data;
  logic [3:0]       offer_take = '0;

  icf_err_stats dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .test_mode (test_mode),
    .*
  );

  always #(HALF_PERIOD) clk = ~clk;

  // Bench state
  logic [28:0]  updates [4][$];
  int           since_update [4];
  longint       sent [128];
  longint       sent_next [128];
  bit           into_next = 1'b0;
  longint       reported [128];
  int           word_index [4];
  int           status_expected [4][$];
  int           uncancelled_expected [4][$];
  longint       uncancelled_counted [4];
  int           uncancelled_rate = 20;
  bit [3:0]     uncancelled_always = '0;
  int           readouts [4];
  int           take_rate = 100;
  int           errors = 0;
  int           status_checked = 0;
  int           saturated_seen = 0;
  int           updates_met = 0;
  longint       clock_count = 0;
  longint       first_word_clock [$];

  function automatic int power_of(input logic [10:0] soft_i, input logic [10:0] soft_q);
    int value_i;
    int value_q;
    value_i = int'($signed(soft_i));
    value_q = int'($signed(soft_q));
    return (value_i * value_i + value_q * value_q) >> 4;
  endfunction

  task automatic update(input int lane, input int context_number, input logic [10:0] soft_i, input logic [10:0] soft_q);
    updates[lane].push_back({7'(context_number), soft_i, soft_q});
    if (into_next) begin
      sent_next[context_number] += power_of(soft_i, soft_q);
    end else begin
      sent[context_number] += power_of(soft_i, soft_q);
    end
  endtask

  // Drive updates, each lane at most one in eight clocks, and uncancelled
  // decisions at random
  always @(negedge clk) begin
    clock_count++;
    for (int l = 0; l < 4; l++) begin
      uncancelled_valid[l] <= rst_n && (uncancelled_always[l] || $urandom_range(99) < uncancelled_rate);
      since_update[l]++;
      if (rst_n && updates[l].size() != 0 && since_update[l] >= SPACING) begin
        logic [28:0] entry;
        entry = updates[l].pop_front();
        update_valid[l] <= 1'b1;
        update_context[l] <= entry[28:22];
        update_soft_i[l] <= entry[21:11];
        update_soft_q[l] <= entry[10:0];
        since_update[l] = 0;
      end else begin
        update_valid[l] <= 1'b0;
        update_context[l] <= 7'($urandom());
        update_soft_i[l] <= 11'($urandom());
        update_soft_q[l] <= 11'($urandom());
      end
      offer_take[l] <= 1'b0;
    end
  end

  // Take offered words in idle clocks of each stream
  always @(negedge clk) begin
    #0.5;
    for (int s = 0; s < 4; s++) begin
      offer_take[s] <= offer_valid[s] && $urandom_range(99) < take_rate;
    end
  end

  // Answer a snapshot request like the router, and count the uncancelled
  // decisions of each lane up to it. A decision in the clock of the request
  // belongs to the next status word.
  always @(posedge clk) begin
    snapshot_valid <= snapshot_request;
    if (snapshot_request) begin
      for (int s = 0; s < 4; s++) begin
        logic [15:0] count;
        count = 16'($urandom());
        snapshot_count[s] <= count;
        status_expected[s].push_back(int'(count));
        uncancelled_expected[s].push_back(uncancelled_counted[s] > 65535 ? 65535 : int'(uncancelled_counted[s]));
        uncancelled_counted[s] = longint'(uncancelled_valid[s]);
      end
    end else if (rst_n) begin
      for (int s = 0; s < 4; s++) begin
        uncancelled_counted[s] += longint'(uncancelled_valid[s]);
      end
    end
  end

  // Count updates that meet a waiting word
  always @(posedge clk) begin
    if (test_mode && (|offer_valid)) begin
      updates_met += $countones(update_valid);
    end
  end

  // Each stream: 32 statistics words in context order, then one status word
  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_n && offer_valid[s] && offer_take[s]) begin
        logic [39:0] word;
        word = offer_data[s];
        if (word_index[s] < 32) begin
          if (word[39:38] != 2'd1 || word[37:31] != {2'(s), 5'(word_index[s])}) begin
            errors++;
            $display("ERROR: stream %0d word %0d is %h", s, word_index[s], word);
          end
          if (s == 0 && word_index[s] == 0) begin
            first_word_clock.push_back(clock_count);
          end
          reported[word[37:31]] += longint'(word[30:0]);
          word_index[s]++;
        end else begin
          if (word[39:38] != 2'd2 || word[37:36] != 2'(s) || word[35:32] != 4'd0) begin
            errors++;
            $display("ERROR: stream %0d status word is %h", s, word);
          end else if (status_expected[s].size() == 0 || int'(word[15:0]) != status_expected[s][0]) begin
            errors++;
            $display("ERROR: stream %0d status count %0d is not the snapshot", s, word[15:0]);
          end else if (uncancelled_expected[s].size() == 0 || int'(word[31:16]) != uncancelled_expected[s][0]) begin
            errors++;
            $display("ERROR: stream %0d status shows %0d uncancelled decisions, expected %0d", s, word[31:16],
                     uncancelled_expected[s].size() == 0 ? -1 : uncancelled_expected[s][0]);
          end else begin
            status_checked++;
            if (word[31:16] == 16'hffff) begin
              saturated_seen++;
            end
          end
          if (status_expected[s].size() != 0) begin
            void'(status_expected[s].pop_front());
          end
          if (uncancelled_expected[s].size() != 0) begin
            void'(uncancelled_expected[s].pop_front());
          end
          word_index[s] = 0;
          readouts[s]++;
        end
      end
    end
  end

  task automatic send_command(input bit switch_now, input bit automatic_on, input int code);
    @(negedge clk);
    command <= 1'b1;
    command_switch <= switch_now;
    command_auto <= automatic_on;
    command_code <= 4'(code);
    @(negedge clk);
    command <= 1'b0;
    command_switch <= 1'b0;
  endtask

  task automatic wait_quiet();
    bit busy;
    do begin
      busy = 1'b0;
      repeat (20) @(negedge clk);
      for (int l = 0; l < 4; l++) begin
        busy = busy || updates[l].size() != 0;
      end
    end while (busy);
    repeat (20) @(negedge clk);
  endtask

  // Wait until every stream has closed the given number of read-outs
  task automatic wait_readouts(input int count);
    int guard;
    guard = 0;
    while ((readouts[0] < count || readouts[1] < count || readouts[2] < count || readouts[3] < count) && guard < 20000) begin
      @(negedge clk);
      guard++;
    end
    for (int s = 0; s < 4; s++) begin
      if (readouts[s] != count) begin
        errors++;
        $display("ERROR: stream %0d finished %0d read-outs, expected %0d", s, readouts[s], count);
      end
    end
  endtask

  // The interval just read out must match what was sent, saturating
  task automatic check_sums(input string what);
    int wrong;
    longint due;
    wrong = 0;
    for (int g = 0; g < 128; g++) begin
      due = sent[g] > 64'h7fffffff ? 64'h7fffffff : sent[g];
      if (reported[g] != due) begin
        wrong++;
        if (wrong < 5) begin
          $display("ERROR: %s: context %0d reported %0d, sent %0d", what, g, reported[g], due);
        end
      end
      reported[g] = 0;
      sent[g] = 0;
    end
    errors += wrong;
    $display("stats: %s: %0d of 128 sums wrong", what, wrong);
  endtask

  // Updates to one context from several lanes in one clock and in consecutive clocks
  task automatic close_updates(input int context_number, input int rounds);
    for (int r = 0; r < rounds; r++) begin
      case (r % 4)
        0: begin
          for (int l = 0; l < 4; l++) begin
            update(l, context_number, 11'($urandom()), 11'($urandom()));
          end
        end
        1: begin
          for (int l = 0; l < 4; l++) begin
            update(l, context_number, 11'($urandom()), 11'($urandom()));
            @(negedge clk);
          end
        end
        2: begin
          update(0, context_number, 11'($urandom()), 11'($urandom()));
          update(1, context_number ^ 1, 11'($urandom()), 11'($urandom()));
          update(2, context_number, 11'($urandom()), 11'($urandom()));
          @(negedge clk);
          update(3, context_number, 11'($urandom()), 11'($urandom()));
        end
        default: begin
          update(r % 4, context_number, 11'h400, 11'h400);
        end
      endcase
      repeat ($urandom_range(0, 10)) @(negedge clk);
    end
  endtask

  initial begin
    int readout_count;
    int deadline;

    for (int l = 0; l < 4; l++) begin
      since_update[l] = SPACING;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    // Back-to-back updates, then an exact read-out
    $display("stats: back-to-back updates to one context");
    for (int n = 0; n < 40; n++) begin
      close_updates($urandom_range(127), 8);
    end
    close_updates(0, 40);
    close_updates(127, 40);
    wait_quiet();
    send_command(1'b1, 1'b0, 0);
    readout_count = 1;
    wait_readouts(readout_count);
    check_sums("back-to-back");

    // An empty interval reads as zero
    send_command(1'b1, 1'b0, 0);
    readout_count++;
    wait_readouts(readout_count);
    check_sums("empty interval");

    // Switches under traffic, some during a read-out, then two switches to flush
    $display("stats: switches under traffic");
    take_rate = 60;
    fork
      begin
        for (int n = 0; n < 300; n++) begin
          close_updates($urandom_range(3) * 32 + $urandom_range(1), 2);
          update($urandom_range(3), $urandom_range(127), 11'($urandom()), 11'($urandom()));
        end
      end
      begin
        for (int n = 0; n < 8; n++) begin
          repeat ($urandom_range(150, 600)) @(negedge clk);
          send_command(1'b1, 1'b0, 0);
          repeat ($urandom_range(2, 80)) @(negedge clk);
          send_command(1'b1, 1'b0, 0);
        end
      end
    join
    wait_quiet();
    deadline = 0;
    while (deadline < 3000) begin
      @(negedge clk);
      deadline++;
    end
    readout_count = readouts[3];
    send_command(1'b1, 1'b0, 0);
    readout_count++;
    wait_readouts(readout_count);
    send_command(1'b1, 1'b0, 0);
    readout_count++;
    wait_readouts(readout_count);
    check_sums("switches under traffic");
    $display("stats: %0d read-outs so far", readout_count);

    // Updates to the first word read out arrive in every clock around a switch
    $display("stats: updates around a switch");
    for (int delay = 0; delay < 14; delay++) begin
      fork
        begin
          for (int l = 0; l < 4; l++) begin
            update(l, 0, 11'($urandom()), 11'($urandom()));
            @(negedge clk);
          end
        end
        begin
          repeat (delay) @(negedge clk);
          send_command(1'b1, 1'b0, 0);
        end
      join
      readout_count++;
      wait_readouts(readout_count);
    end
    send_command(1'b1, 1'b0, 0);
    readout_count++;
    wait_readouts(readout_count);
    check_sums("updates around a switch");

    // Saturation
    $display("stats: saturation");
    take_rate = 100;
    for (int n = 0; n < 16400; n++) begin
      update(n % 4, 77, 11'h400, 11'h400);
    end
    wait_quiet();
    send_command(1'b1, 1'b0, 0);
    readout_count++;
    wait_readouts(readout_count);
    if (reported[77] != 64'h7fffffff) begin
      errors++;
      $display("ERROR: saturated sum reads %h", reported[77]);
    end
    reported[77] = 0;
    sent[77] = 0;
    check_sums("saturation");

    // Saturate the count of uncancelled decisions of lane 2
    $display("stats: uncancelled count saturation");
    uncancelled_rate = 0;
    uncancelled_always = 4'b0100;
    repeat (66000) @(negedge clk);
    uncancelled_always = '0;
    uncancelled_rate = 20;
    send_command(1'b1, 1'b0, 0);
    readout_count++;
    wait_readouts(readout_count);
    if (saturated_seen == 0) begin
      errors++;
      $display("ERROR: no status word showed a saturated uncancelled count");
    end
    check_sums("uncancelled saturation");

    // Automatic intervals of 2**10 and 2**11 clocks
    $display("stats: automatic intervals");
    for (int code = 0; code < 2; code++) begin
      first_word_clock.delete();
      send_command(1'b0, 1'b1, code);
      while (first_word_clock.size() < 4) begin
        @(negedge clk);
      end
      for (int n = 1; n < 4; n++) begin
        if (first_word_clock[n] - first_word_clock[n - 1] != (1024 << code)) begin
          errors++;
          $display("ERROR: automatic interval of %0d clocks, expected %0d", first_word_clock[n] - first_word_clock[n - 1], 1024 << code);
        end
      end
      $display("stats: code %0d, interval %0d clocks", code, first_word_clock[3] - first_word_clock[2]);
    end
    send_command(1'b0, 1'b0, 0);
    repeat (3000) @(negedge clk);
    readout_count = readouts[3];
    for (int g = 0; g < 128; g++) begin
      reported[g] = 0;
    end

    // A switch during a read-out waits for it
    $display("stats: switch during a read-out");
    for (int g = 0; g < 128; g++) begin
      update(g % 4, g, 11'($urandom()), 11'($urandom()));
    end
    wait_quiet();
    send_command(1'b1, 1'b0, 0);
    repeat (20) @(negedge clk);
    send_command(1'b1, 1'b0, 0);
    readout_count += 2;
    wait_readouts(readout_count);
    check_sums("switch during a read-out");

    // Capture mode: each read-out meets updates of the next interval from
    // every lane, several in one clock, while the streams take a word in one
    // clock of four. The first interval also saturates context 77.
    $display("stats: capture mode, read-outs beside updates on busy streams");
    test_mode = 1'b1;
    for (int n = 0; n < 16400; n++) begin
      update(n % 4, 77, 11'h400, 11'h400);
    end
    for (int n = 0; n < 60; n++) begin
      close_updates($urandom_range(127), 4);
    end
    wait_quiet();
    take_rate = 25;
    for (int round = 0; round < 4; round++) begin
      send_command(1'b1, 1'b0, 0);
      readout_count++;
      into_next = 1'b1;
      if (round < 3) begin
        for (int n = 0; n < 150; n++) begin
          int shared_context;
          shared_context = $urandom_range(127);
          for (int l = 0; l < 4; l++) begin
            update(l, n % 3 == 0 ? shared_context : $urandom_range(127), 11'($urandom()), 11'($urandom()));
          end
        end
      end
      wait_readouts(readout_count);
      check_sums($sformatf("capture mode, read-out %0d", round));
      for (int g = 0; g < 128; g++) begin
        sent[g] = sent_next[g];
        sent_next[g] = 0;
      end
      into_next = 1'b0;
      wait_quiet();
    end
    take_rate = 100;
    test_mode = 1'b0;
    $display("stats: capture mode, %0d updates beside a waiting word", updates_met);
    if (updates_met < 100) begin
      errors++;
      $display("ERROR: capture mode: only %0d updates beside a waiting word", updates_met);
    end

    $display("stats: %0d status words checked, %0d with a saturated uncancelled count", status_checked,
             saturated_seen);
    $display("stats: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS icf_err_stats_tb");
    end else begin
      $display("FAIL icf_err_stats_tb");
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL icf_err_stats_tb: watchdog");
    $fatal(1);
  end

endmodule
