// Context scheduler unit testbench

`timescale 1ns / 1ps

module icf_ctx_sched_tb #(
  parameter int STAGE_UNITS = 1
);

  localparam int FRAME = 27;
  localparam int SLOTS = (STAGE_UNITS == 2) ? 3 : 1;
  localparam int SLOT_SPACING = FRAME / SLOTS;
  localparam int SLOT_DEPTH = 4;
  localparam int NARROW_DEPTH = 16;
  localparam int FIRST_WAIT = 12;
  localparam int LATER_WAIT = 2;
  localparam int START_GAP = 16 / STAGE_UNITS;
  localparam int CONTEXT_GAP = 24;
  localparam int NEVER = -1000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        in_ready;
  logic        issue_valid;
  logic        issue_start;
  logic        issue_marker;
  logic [4:0]  issue_ctx;
  logic        issue_clear;
  logic        issue_gap;
  logic [11:0] issue_i;
  logic [11:0] issue_q;
  logic [2:0]  issue_const;
  logic [2:0]  issue_step;

  icf_ctx_sched #(
    .STAGE_UNITS (STAGE_UNITS)
  ) dut (.*);

  always #3.61685 clk = ~clk;

  // Lane input words
  function automatic logic [31:0] symbol_word(int ctx, int sample_i, int sample_q, bit gap);
    return {2'd0, 5'(ctx), gap, 12'(sample_i), 12'(sample_q)};
  endfunction

  function automatic logic [31:0] settings_word(int ctx, int const_code, int step, bit wide);
    return {2'd1, 5'(ctx), 3'(const_code), 3'(step), wide, 18'd0};
  endfunction

  function automatic logic [31:0] clear_word(int ctx);
    return {2'd2, 5'(ctx), 25'd0};
  endfunction

  function automatic logic [31:0] marker_word(int ctx);
    return {2'd3, 5'(ctx), 25'd0};
  endfunction

  // Words to send, in time order
  typedef struct {
    int          when;
    logic [31:0] word;
  } plan_t;

  plan_t plan[$];

  function automatic void schedule(int when, logic [31:0] word);
    int at = plan.size();
    while (at > 0 && plan[at - 1].when > when) at--;
    plan.insert(at, '{when, word});
  endfunction

  // Reference model state
  typedef struct {
    int       serial;
    int       arrival;
    bit       marker;
    bit [4:0] ctx;
    bit       gap;
    bit [11:0] sample_i;
    bit [11:0] sample_q;
    bit [2:0] const_code;
    bit [2:0] step;
    bit       clear;
    int       slot;
  } record_t;

  record_t  narrow_model[$];
  record_t  slot_model[$];
  bit       model_owned[SLOTS];
  bit [4:0] model_owner[SLOTS];
  bit       model_first[SLOTS];
  bit       model_leaving[SLOTS];
  bit       model_left_by_clear[SLOTS];
  bit [2:0] model_const[32];
  bit [2:0] model_step[32];
  bit       model_wide[32];
  bit       model_clear[32];
  bit       model_carry[32];
  int       last_issue[32];
  int       last_start;
  int       model_phase;
  bit       arrival_pending;
  logic [31:0] arrival_word;
  int       serial;
  bit       expect_valid;
  bit       expect_start;
  bit       expect_marker;
  record_t  expect_record;
  bit       expect_ready;

  // Observations
  int cycle = 0;
  int errors = 0;
  int symbols_issued = 0;
  int markers_issued = 0;
  int ready_low_cycles = 0;
  int slot_takes = 0;
  int narrow_waits = 0;
  int slot_waits = 0;
  int wide_as_narrow = 0;
  int marker_holds = 0;
  int unit_waits = 0;
  int uncancelled_issued = 0;
  int carried_clears = 0;
  int releases_by_clear = 0;
  int releases_by_settings = 0;
  int ready_low_watched = 0;
  bit watch_ready = 1'b0;
  int dut_last_start;
  int dut_last_issue[32];
  int issue_times[32][$];
  bit issue_started[32][$];
  int start_times[$];

  int shown = 30;

  function automatic void fail(string text);
    errors++;
    if (errors <= shown) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void model_reset();
    narrow_model.delete();
    slot_model.delete();
    for (int s = 0; s < SLOTS; s++) begin
      model_owned[s] = 1'b0;
      model_owner[s] = '0;
      model_first[s] = 1'b0;
      model_leaving[s] = 1'b0;
      model_left_by_clear[s] = 1'b0;
    end
    for (int c = 0; c < 32; c++) begin
      model_const[c] = '0;
      model_step[c] = '0;
      model_wide[c] = 1'b0;
      model_clear[c] = 1'b1;
      model_carry[c] = 1'b0;
      last_issue[c] = NEVER;
      dut_last_issue[c] = NEVER;
    end
    last_start = NEVER;
    dut_last_start = NEVER;
    model_phase = 0;
    arrival_pending = 1'b0;
    expect_valid = 1'b0;
    expect_start = 1'b0;
    expect_marker = 1'b0;
    expect_ready = 1'b0;
  endfunction

  function automatic bit older_narrow(record_t entry);
    foreach (narrow_model[n]) begin
      if (narrow_model[n].ctx == entry.ctx && narrow_model[n].serial < entry.serial) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit older_slot(record_t entry);
    foreach (slot_model[n]) begin
      if (slot_model[n].ctx == entry.ctx && slot_model[n].serial < entry.serial) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Slot queues share one list, in arrival order
  function automatic int slot_head(int slot);
    foreach (slot_model[n]) begin
      if (slot_model[n].slot == slot) return n;
    end
    return -1;
  endfunction

  function automatic int slot_size(int slot);
    int size = 0;
    foreach (slot_model[n]) begin
      if (slot_model[n].slot == slot) size++;
    end
    return size;
  endfunction

  // Step the model one clock. Its choice shows on the issue outputs a clock later.
  function automatic void model_cycle(bit accepted_now);
    int      slot_choice = -1;
    bit      narrow_go = 1'b0;
    bit      uncancelled_go = 1'b0;
    bit      marker_go = 1'b0;
    bit      window = 1'b0;
    bit      every_slot_held = 1'b1;
    bit      release_slot[SLOTS];
    bit      owned_start[SLOTS];
    bit      taken[SLOTS];
    int      total;

    // Choose the start. A slot whose owner was marked narrow or cleared is
    // released once its queue is empty, and is free for an arriving symbol in
    // that clock. A slot head also waits for the stage unit.
    for (int s = 0; s < SLOTS; s++) begin
      release_slot[s] = model_owned[s] && model_leaving[s] && slot_size(s) == 0;
      owned_start[s] = model_owned[s] && !release_slot[s];
      if (!owned_start[s]) every_slot_held = 1'b0;
      taken[s] = 1'b0;
      if (model_owned[s] && (s * SLOT_SPACING - model_phase + FRAME) % FRAME < START_GAP) begin
        window = 1'b1;
      end
      if (model_owned[s] && model_phase == s * SLOT_SPACING && slot_head(s) >= 0) begin
        record_t head = slot_model[slot_head(s)];
        int wait_needed = model_first[s] ? FIRST_WAIT : LATER_WAIT;
        if (cycle - head.arrival >= wait_needed) begin
          if (older_narrow(head)) begin
            slot_waits++;
          end else if (cycle - last_issue[head.ctx] >= CONTEXT_GAP) begin
            if (cycle - last_start >= START_GAP) slot_choice = s;
            else unit_waits++;
          end
        end
      end
    end

    // The narrow head issues uncancelled while every slot is held by another
    // context, and otherwise starts under the calendar's rules
    if (narrow_model.size() > 0) begin
      record_t head = narrow_model[0];
      bit behind = older_slot(head);
      bit head_free = every_slot_held;
      if (behind) narrow_waits++;
      for (int s = 0; s < SLOTS; s++) begin
        if (owned_start[s] && model_owner[s] == head.ctx) head_free = 1'b0;
      end
      if (!head.marker && head_free) begin
        uncancelled_go = slot_choice < 0;
      end else if (!head.marker) begin
        narrow_go = cycle - last_start >= START_GAP && !window
                 && cycle - last_issue[head.ctx] >= CONTEXT_GAP && !behind;
      end else begin
        marker_go = !behind && slot_choice < 0;
        if (!behind && slot_choice >= 0) marker_holds++;
      end
    end

    expect_valid = slot_choice >= 0 || narrow_go || uncancelled_go;
    expect_start = slot_choice >= 0 || narrow_go;
    expect_marker = marker_go;
    if (slot_choice >= 0) begin
      expect_record = slot_model[slot_head(slot_choice)];
      slot_model.delete(slot_head(slot_choice));
      model_first[slot_choice] = 1'b0;
    end else if (narrow_go || uncancelled_go || marker_go) begin
      expect_record = narrow_model.pop_front();
    end

    // A start takes a clear that an uncancelled symbol carried before it
    if (expect_valid) begin
      if (expect_start && model_carry[expect_record.ctx] && !expect_record.clear) carried_clears++;
      expect_record.clear = expect_record.clear || model_carry[expect_record.ctx];
      model_carry[expect_record.ctx] = !expect_start && expect_record.clear;
    end
    if (expect_start) begin
      last_issue[expect_record.ctx] = cycle;
      last_start = cycle;
    end

    // Take the arriving word
    if (arrival_pending) begin
      record_t entry;
      bit [1:0] kind = arrival_word[31:30];
      bit [4:0] ctx = arrival_word[29:25];
      entry.serial = serial;
      entry.arrival = cycle;
      entry.marker = kind == 2'd3;
      entry.ctx = ctx;
      entry.gap = arrival_word[24];
      entry.sample_i = arrival_word[23:12];
      entry.sample_q = arrival_word[11:0];
      entry.const_code = model_const[ctx];
      entry.step = model_step[ctx];
      entry.clear = model_clear[ctx];
      entry.slot = -1;
      case (kind)
        2'd0: begin
          if (model_wide[ctx]) begin
            int best = -1;
            int best_distance = FRAME;
            for (int s = 0; s < SLOTS; s++) begin
              int distance = (s * SLOT_SPACING - model_phase - FIRST_WAIT + 2 * FRAME) % FRAME;
              if (owned_start[s] && model_owner[s] == ctx) begin
                entry.slot = s;
              end
              if (!owned_start[s] && distance < best_distance) begin
                best = s;
                best_distance = distance;
              end
            end
            if (entry.slot < 0 && best >= 0) begin
              entry.slot = best;
              model_owned[best] = 1'b1;
              model_owner[best] = ctx;
              model_first[best] = 1'b1;
              taken[best] = 1'b1;
              slot_takes++;
            end
            if (entry.slot >= 0) model_leaving[entry.slot] = 1'b0;
            if (entry.slot < 0) wide_as_narrow++;
          end
          if (entry.slot >= 0) slot_model.push_back(entry);
          else narrow_model.push_back(entry);
          model_clear[ctx] = 1'b0;
        end
        2'd1: begin
          model_const[ctx] = arrival_word[24:22];
          model_step[ctx] = arrival_word[21:19];
          model_wide[ctx] = arrival_word[18];
          for (int s = 0; s < SLOTS; s++) begin
            if (owned_start[s] && model_owner[s] == ctx && !arrival_word[18]) begin
              model_leaving[s] = 1'b1;
              model_left_by_clear[s] = 1'b0;
            end
          end
        end
        2'd2: begin
          model_clear[ctx] = 1'b1;
          for (int s = 0; s < SLOTS; s++) begin
            if (owned_start[s] && model_owner[s] == ctx) begin
              model_leaving[s] = 1'b1;
              model_left_by_clear[s] = 1'b1;
            end
          end
        end
        default: begin
          narrow_model.push_back(entry);
        end
      endcase
    end

    // Release slots
    for (int s = 0; s < SLOTS; s++) begin
      if (release_slot[s]) begin
        if (model_left_by_clear[s]) releases_by_clear++;
        else releases_by_settings++;
      end
      if (release_slot[s] && !taken[s]) begin
        model_owned[s] = 1'b0;
        model_leaving[s] = 1'b0;
      end
    end

    // Predict in_ready
    total = narrow_model.size() + int'(accepted_now);
    expect_ready = total <= NARROW_DEPTH - 1;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_size(s) + int'(accepted_now) > SLOT_DEPTH - 1) expect_ready = 1'b0;
    end
  endfunction

  // Compare with the model every clock
  always @(posedge clk) begin
    bit accepted_now;
    if (!rst_n) begin
      if (in_ready) fail("in_ready high during reset");
      model_reset();
    end else begin
      if (issue_valid !== expect_valid || issue_start !== expect_start || issue_marker !== expect_marker) begin
        fail($sformatf("issue_valid %b issue_start %b issue_marker %b, expected %b %b %b (context %0d, serial %0d)",
                       issue_valid, issue_start, issue_marker, expect_valid, expect_start, expect_marker,
                       expect_record.ctx, expect_record.serial));
      end else if (issue_valid) begin
        if (issue_ctx !== expect_record.ctx || issue_clear !== expect_record.clear
            || issue_gap !== expect_record.gap || issue_i !== expect_record.sample_i
            || issue_q !== expect_record.sample_q || issue_const !== expect_record.const_code
            || issue_step !== expect_record.step) begin
          fail($sformatf("symbol %0d/%b/%b/%h/%h/%0d/%0d, expected word %0d: %0d/%b/%b/%h/%h/%0d/%0d",
                         issue_ctx, issue_clear, issue_gap, issue_i, issue_q, issue_const,
                         issue_step, expect_record.serial, expect_record.ctx, expect_record.clear,
                         expect_record.gap, expect_record.sample_i, expect_record.sample_q,
                         expect_record.const_code, expect_record.step));
        end
      end else if (issue_marker && issue_ctx !== expect_record.ctx) begin
        fail($sformatf("marker of context %0d, expected %0d", issue_ctx, expect_record.ctx));
      end
      if (in_ready !== expect_ready) begin
        fail($sformatf("in_ready %b, expected %b", in_ready, expect_ready));
      end

      // Check the rules at the outputs alone. Uncancelled symbols start
      // nothing and keep neither rule.
      if (issue_valid && issue_marker) fail("symbol and marker issue in one clock");
      if (issue_start && !issue_valid) fail("start without a symbol");
      if (issue_start) begin
        if (cycle - dut_last_start < START_GAP) begin
          fail($sformatf("start %0d clocks after the last", cycle - dut_last_start));
        end
        if (cycle - dut_last_issue[issue_ctx] < CONTEXT_GAP) begin
          fail($sformatf("context %0d started %0d clocks after its last start", issue_ctx,
                         cycle - dut_last_issue[issue_ctx]));
        end
        dut_last_start = cycle;
        dut_last_issue[issue_ctx] = cycle;
        start_times.push_back(cycle);
      end
      if (issue_valid) begin
        issue_times[issue_ctx].push_back(cycle);
        issue_started[issue_ctx].push_back(issue_start);
        symbols_issued++;
        if (!issue_start) uncancelled_issued++;
      end
      if (issue_marker) markers_issued++;
      if (!in_ready) ready_low_cycles++;
      if (!in_ready && watch_ready) ready_low_watched++;

      accepted_now = in_valid && in_ready;
      model_cycle(accepted_now);
      arrival_pending = accepted_now;
      if (accepted_now) begin
        arrival_word = in_data;
        serial++;
        void'(plan.pop_front());
      end
      model_phase = (model_phase + 1) % FRAME;
    end
    cycle <= cycle + 1;
  end

  // Present the next planned word once its time has come
  always @(negedge clk) begin
    if (rst_n && plan.size() > 0 && plan[0].when <= cycle) begin
      in_valid <= 1'b1;
      in_data <= plan[0].word;
    end else begin
      in_valid <= 1'b0;
      in_data <= $urandom;
    end
  end

  // Scenario tasks
  function automatic bit model_idle();
    return narrow_model.size() == 0 && slot_model.size() == 0 && !arrival_pending && !expect_valid
        && !expect_marker;
  endfunction

  task automatic apply_reset(int clocks);
    @(negedge clk);
    rst_n <= 1'b0;
    repeat (clocks) @(negedge clk);
    rst_n <= 1'b1;
    for (int c = 0; c < 32; c++) begin
      issue_times[c].delete();
      issue_started[c].delete();
    end
    start_times.delete();
  endtask

  task automatic run_until_drained(string name, int limit);
    int start = cycle;
    while ((plan.size() != 0 || !model_idle()) && cycle - start < limit) @(posedge clk);
    if (plan.size() != 0 || !model_idle()) begin
      fail($sformatf("%s did not drain in %0d clocks: %0d words unsent, %0d narrow entries",
                     name, limit, plan.size(), narrow_model.size()));
    end
    repeat (40) @(posedge clk);
  endtask

  // Check that each symbol starts one frame after the one before
  task automatic check_frame_spacing(string name, int ctx, int symbols);
    if (issue_times[ctx].size() != symbols) begin
      fail($sformatf("%s: context %0d issued %0d symbols, expected %0d", name, ctx,
                     issue_times[ctx].size(), symbols));
    end
    foreach (issue_started[ctx][n]) begin
      if (!issue_started[ctx][n]) begin
        fail($sformatf("%s: context %0d symbol %0d issued uncancelled", name, ctx, n));
      end
    end
    for (int n = 1; n < issue_times[ctx].size(); n++) begin
      if (issue_times[ctx][n] - issue_times[ctx][n - 1] != FRAME) begin
        fail($sformatf("%s: context %0d symbol %0d issued %0d clocks after the one before", name,
                       ctx, n, issue_times[ctx][n] - issue_times[ctx][n - 1]));
      end
    end
  endtask

  // Count the symbols of a context that issued uncancelled
  function automatic int uncancelled_count(int ctx);
    int count = 0;
    foreach (issue_started[ctx][n]) begin
      if (!issue_started[ctx][n]) count++;
    end
    return count;
  endfunction

  // Check wide channels that compete for the slots. As many as there are
  // slots own one and start a frame apart, and the others issue every symbol
  // uncancelled.
  task automatic check_wide(string name, int first_ctx, int channels, int symbols);
    int owners = 0;
    int expected = channels < SLOTS ? channels : SLOTS;
    for (int ctx = first_ctx; ctx < first_ctx + channels; ctx++) begin
      if (uncancelled_count(ctx) == 0) begin
        owners++;
        check_frame_spacing(name, ctx, symbols);
      end else if (uncancelled_count(ctx) != symbols || issue_times[ctx].size() != symbols) begin
        fail($sformatf("%s: context %0d issued %0d symbols, %0d of them uncancelled, expected %0d and all or none",
                       name, ctx, issue_times[ctx].size(), uncancelled_count(ctx), symbols));
      end
    end
    if (owners != expected) begin
      fail($sformatf("%s: %0d channels own a slot, expected %0d", name, owners, expected));
    end
  endtask

  // Send settings, then a symbol every frame, late by up to the given clocks
  task automatic wide_channel(int ctx, int first, int symbols, int const_code, int lateness);
    schedule(first - 5, settings_word(ctx, const_code, ctx % 8, 1'b1));
    for (int n = 0; n < symbols; n++) begin
      schedule(first + n * FRAME + $urandom_range(0, lateness),
               symbol_word(ctx, $urandom, $urandom, $urandom_range(0, 7) == 0));
    end
  endtask

  // Send narrow symbols in turn over a range of contexts
  task automatic narrow_traffic(int first_ctx, int contexts, int start, int stop, int spacing);
    int ctx = first_ctx;
    for (int t = start; t < stop; t += spacing) begin
      schedule(t, symbol_word(ctx, $urandom, $urandom, $urandom_range(0, 3) == 0));
      ctx = (ctx - first_ctx + 1) % contexts + first_ctx;
    end
  endtask

  int base;
  int seed;
  int soak;
  int choice;
  int pick;
  int restart;

  initial begin
    #1 rst_n = 1'b0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("soak=%d", soak)) soak = 100000;
    void'($value$plusargs("show=%d", shown));
    model_reset();
    serial = 0;

    $display("sched bench: %0d stage units, %0d slots", STAGE_UNITS, SLOTS);

    $display("sched bench: three wide channels at random phases");
    for (int round = 0; round < 6; round++) begin
      apply_reset(4);
      base = cycle + 10;
      for (int ctx = 1; ctx <= 3; ctx++) begin
        wide_channel(ctx, base + $urandom_range(0, 40), 12, ctx + 2, 8);
      end
      run_until_drained("random phases", 2000);
      check_wide("random phases", 1, 3, 12);
    end

    $display("sched bench: three wide channels arriving at phases 26, 0 and 1");
    apply_reset(4);
    base = cycle + 2 * FRAME - model_phase;
    wide_channel(4, base - 2, 10, 3, 0);
    wide_channel(5, base - 1, 10, 5, 0);
    wide_channel(6, base, 10, 7, 0);
    run_until_drained("phases 26, 0, 1", 2000);
    check_wide("phases 26, 0, 1", 4, 3, 10);

    $display("sched bench: three wide channels arriving together");
    apply_reset(4);
    base = cycle + 20;
    for (int ctx = 7; ctx <= 9; ctx++) wide_channel(ctx, base, 10, 4, 8);
    run_until_drained("together", 2000);
    check_wide("together", 7, 3, 10);

    $display("sched bench: a wide channel started beside two running ones");
    for (int round = 0; round < 4; round++) begin
      apply_reset(4);
      base = cycle + 20;
      wide_channel(10, base, 16, 6, 8);
      wide_channel(11, base + $urandom_range(0, 26), 16, 2, 8);
      wide_channel(12, base + 5 * FRAME + $urandom_range(0, 26), 10, 5, 8);
      run_until_drained("third started", 2000);
      check_wide("third started", 10, 2, 16);
      if (SLOTS > 2) check_frame_spacing("third started", 12, 10);
      else if (uncancelled_count(12) != 10) fail("third started: context 12 was not issued uncancelled");
    end

    $display("sched bench: one wide channel with narrow traffic");
    for (int round = 0; round < 4; round++) begin
      apply_reset(4);
      base = cycle + 20;
      wide_channel(13, base + $urandom_range(0, 26), 20, 3, 8);
      narrow_traffic(16, 12, base, base + 20 * FRAME, 15);
      run_until_drained("wide with narrow", 3000);
      check_frame_spacing("wide with narrow", 13, 20);
    end

    $display("sched bench: settings change and clear right behind a symbol");
    apply_reset(4);
    base = cycle + 10;
    schedule(base, settings_word(14, 3, 2, 1'b0));
    schedule(base + 1, symbol_word(14, 100, 200, 1'b0));
    schedule(base + 2, settings_word(14, 6, 5, 1'b0));
    schedule(base + 3, symbol_word(14, 101, 201, 1'b0));
    schedule(base + 4, clear_word(14));
    schedule(base + 5, symbol_word(14, 102, 202, 1'b0));
    schedule(base + 6, symbol_word(14, 103, 203, 1'b1));
    schedule(base + 7, clear_word(14));
    schedule(base + 8, settings_word(14, 1, 7, 1'b1));
    schedule(base + 9, symbol_word(14, 104, 204, 1'b0));
    schedule(base + 9 + FRAME, symbol_word(14, 105, 205, 1'b0));
    run_until_drained("settings and clear", 1000);

    // A clear of an owner releases its slot once the queue is empty, so the
    // next symbol takes a slot again. Only the model judges the phases here.
    $display("sched bench: clears while three wide channels run");
    apply_reset(4);
    base = cycle + 20;
    restart = slot_takes;
    for (int ctx = 17; ctx <= 19; ctx++) wide_channel(ctx, base + $urandom_range(0, 26), 14, 4, 7);
    for (int n = 0; n < 14; n++) begin
      schedule(base + n * FRAME + $urandom_range(0, 26), clear_word(17 + n % 3));
    end
    run_until_drained("clears with wide", 2000);
    for (int ctx = 17; ctx <= 19; ctx++) begin
      if (issue_times[ctx].size() != 14) fail($sformatf("clears with wide: context %0d lost a symbol", ctx));
    end
    if (slot_takes - restart <= SLOTS) fail("clears with wide: no clear gave a slot back");

    $display("sched bench: two symbols of one narrow context 8 clocks apart");
    apply_reset(4);
    base = cycle + 10;
    for (int n = 0; n < 4; n++) schedule(base + n, symbol_word(20 + n, n, n, 1'b0));
    schedule(base + 4, symbol_word(24, 1, 1, 1'b0));
    schedule(base + 12, symbol_word(24, 2, 2, 1'b0));
    for (int n = 0; n < 3; n++) schedule(base + 13 + n, symbol_word(25 + n, n, n, 1'b0));
    run_until_drained("narrow repeat", 1000);
    if (issue_times[24].size() != 2 || issue_times[24][1] - issue_times[24][0] != CONTEXT_GAP) begin
      fail("second symbol of context 24 did not issue exactly 24 clocks after the first");
    end

    $display("sched bench: markers behind narrow and wide symbols");
    apply_reset(4);
    base = cycle + 10;
    wide_channel(1, base, 8, 3, 7);
    narrow_traffic(2, 4, base, base + 8 * FRAME, 15);
    for (int n = 0; n < 8; n++) begin
      schedule(base + n * FRAME + 1 + $urandom_range(0, 20), marker_word(1));
      schedule(base + n * FRAME + 2 + $urandom_range(0, 20), marker_word(2 + n % 4));
      schedule(base + n * FRAME + 3, marker_word(30));
    end
    run_until_drained("markers", 2000);
    check_frame_spacing("markers", 1, 8);

    $display("sched bench: markers reaching the head at slot phases");
    apply_reset(4);
    base = cycle + 2 * FRAME - model_phase;
    for (int ctx = 21; ctx <= 23; ctx++) wide_channel(ctx, base + 3 * (ctx - 21), 12, 5, 0);
    for (int n = 0; n < 27; n++) schedule(base + 3 * FRAME + n * (FRAME + 1) - 2, marker_word(30));
    run_until_drained("markers at phases", 2000);
    check_wide("markers at phases", 21, 3, 12);
    if (marker_holds == 0) fail("no marker was held back by a slot start");

    $display("sched bench: queue-full backpressure");
    apply_reset(4);
    base = cycle + 10;
    for (int n = 0; n < 60; n++) schedule(base + n, symbol_word(n % 5, n, n, 1'b0));
    schedule(base + 60, settings_word(9, 2, 1, 1'b1));
    for (int n = 0; n < 8; n++) schedule(base + 61 + n, symbol_word(9, n, n, 1'b0));
    for (int n = 0; n < 6; n++) schedule(base + 61, marker_word(n));
    run_until_drained("backpressure", 4000);
    if (ready_low_cycles < 100) fail("backpressure never held in_ready low for long");
    for (int n = 1; n < 40; n++) begin
      if (start_times[n] - start_times[n - 1] != START_GAP) begin
        fail($sformatf("narrow flood: start %0d came %0d clocks after the one before", n,
                       start_times[n] - start_times[n - 1]));
      end
    end

    $display("sched bench: fourth wide context, release and narrow-to-wide change");
    apply_reset(4);
    base = cycle + 20;
    for (int ctx = 1; ctx <= 4; ctx++) wide_channel(ctx, base + ctx, 12, ctx, 10);
    schedule(base + 6 * FRAME + 20, settings_word(2, 2, 2, 1'b0));
    schedule(base + 8 * FRAME + 20, settings_word(2, 2, 2, 1'b1));
    run_until_drained("fourth wide", 3000);
    if (wide_as_narrow == 0) fail("no wide symbol was served as narrow");

    $display("sched bench: wide, narrow and wide again with a marker");
    apply_reset(4);
    base = cycle + 20;
    wide_channel(3, base, 2, 1, 0);
    schedule(base + 2, settings_word(3, 1, 1, 1'b0));
    schedule(base + 3, symbol_word(3, 7, 7, 1'b0));
    schedule(base + 4, settings_word(3, 1, 1, 1'b1));
    schedule(base + 5, symbol_word(3, 8, 8, 1'b0));
    schedule(base + 6, symbol_word(3, 9, 9, 1'b0));
    schedule(base + 7, marker_word(3));
    schedule(base + 8, symbol_word(3, 10, 10, 1'b0));
    schedule(base + 9, settings_word(3, 1, 1, 1'b0));
    schedule(base + 10, symbol_word(3, 11, 11, 1'b0));
    run_until_drained("order across queues", 2000);
    if (issue_times[3].size() != 7) fail("context 3 lost a symbol");

    // Mark the context narrow and wide again while its last slot symbol
    // waits, in each clock up to and past its issue. The first symbol after
    // the return is sent 8 clocks before the old slot phase, so it must take
    // a slot again rather than issue at the old phase.
    $display("sched bench: narrow and wide again while the last slot symbol waits");
    for (int delay = 1; delay <= 22; delay++) begin
      apply_reset(4);
      base = cycle + 20;
      wide_channel(15, base, 3, 2, 0);
      schedule(base + 2 * FRAME + 1, settings_word(15, 2, 2, 1'b0));
      schedule(base + 2 * FRAME + 1 + delay, settings_word(15, 2, 2, 1'b1));
      while (issue_times[15].size() < 3 && cycle < base + 10 * FRAME) @(posedge clk);
      if (issue_times[15].size() < 3) begin
        fail($sformatf("return to wide, delay %0d: context 15 issued %0d symbols before the return",
                       delay, issue_times[15].size()));
      end else begin
        restart = issue_times[15][2] - 1 + 3 * FRAME - 8;
        for (int n = 0; n < 3; n++) schedule(restart + n * FRAME, symbol_word(15, n, n, 1'b0));
        run_until_drained("return to wide", 2000);
        if (issue_times[15].size() != 6) begin
          fail($sformatf("return to wide, delay %0d: context 15 issued %0d symbols, expected 6", delay,
                         issue_times[15].size()));
        end else begin
          if (issue_times[15][3] - restart < FIRST_WAIT + 2) begin
            fail($sformatf("return to wide, delay %0d: first symbol issued %0d clocks after it was sent",
                           delay, issue_times[15][3] - restart));
          end
          for (int n = 4; n < 6; n++) begin
            if (issue_times[15][n] - issue_times[15][n - 1] != FRAME) begin
              fail($sformatf("return to wide, delay %0d: symbol %0d issued %0d clocks after the one before",
                             delay, n, issue_times[15][n] - issue_times[15][n - 1]));
            end
          end
        end
      end
    end

    // Send the first symbol after the return in the clock before, in and
    // after the release of the old slot. Before it, the symbol joins the old
    // slot queue. From the release on, it takes a slot again: with three slots
    // the one 18 phases on, where the 24-clock rule holds it for one frame.
    $display("sched bench: first symbol after the return at the slot release");
    for (int offset = -1; offset <= 1; offset++) begin
      apply_reset(4);
      base = cycle + 20;
      wide_channel(15, base, 3, 2, 0);
      schedule(base + 2 * FRAME + 1, settings_word(15, 2, 2, 1'b0));
      schedule(base + 2 * FRAME + 2, settings_word(15, 2, 2, 1'b1));
      while (issue_times[15].size() < 1 && cycle < base + 4 * FRAME) @(posedge clk);
      if (issue_times[15].size() < 1) begin
        fail($sformatf("release clock, offset %0d: context 15 did not issue", offset));
      end else begin
        restart = issue_times[15][0] + 2 * FRAME - 1 + offset;
        pick = slot_takes;
        for (int n = 0; n < 3; n++) schedule(restart + n * FRAME, symbol_word(15, n, n, 1'b0));
        run_until_drained("release clock", 2000);
        if ((slot_takes != pick) != (offset >= 0)) begin
          fail($sformatf("release clock, offset %0d: %0d slot takes after the return", offset, slot_takes - pick));
        end
        if (issue_times[15].size() != 6) begin
          fail($sformatf("release clock, offset %0d: context 15 issued %0d symbols, expected 6", offset,
                         issue_times[15].size()));
        end else begin
          if (SLOTS > 1 && ((issue_times[15][3] - issue_times[15][2]) % FRAME == 0) != (offset < 0)) begin
            fail($sformatf("release clock, offset %0d: first symbol issued %0d clocks after the last old one",
                           offset, issue_times[15][3] - issue_times[15][2]));
          end
          for (int n = 4; n < 6; n++) begin
            if (issue_times[15][n] - issue_times[15][n - 1] != FRAME) begin
              fail($sformatf("release clock, offset %0d: symbol %0d issued %0d clocks after the one before",
                             offset, n, issue_times[15][n] - issue_times[15][n - 1]));
            end
          end
        end
      end
    end

    // Hold every slot with a wide channel, then offer narrow symbols, a wide
    // context that finds no slot and a clear. Each of them must issue
    // uncancelled while in_ready stays high, and a clear that an uncancelled
    // symbol took must reach the context's next start once the slots are free.
    // The wide channels arrive on time 12 clocks before their phases, so that
    // their own queues never hold two symbols, which takes in_ready low.
    $display("sched bench: uncancelled symbols beside owned slots");
    apply_reset(4);
    base = cycle + 2 * FRAME - model_phase + 14;
    for (int n = 0; n < SLOTS; n++) wide_channel(1 + n, base + n * SLOT_SPACING, 16, 3, 0);
    restart = base + 3 * FRAME;
    schedule(restart - 4, settings_word(20, 5, 1, 1'b1));
    for (int n = 0; n < 10; n++) schedule(restart + n * FRAME + 13, symbol_word(20, n, n, 1'b0));
    narrow_traffic(10, 4, restart, restart + 10 * FRAME, 2);
    schedule(restart + 5 * FRAME + 1, clear_word(11));
    for (int n = 0; n < SLOTS; n++) schedule(base + 17 * FRAME + n, settings_word(1 + n, 3, 3, 1'b0));
    schedule(base + 18 * FRAME, symbol_word(11, 5, 5, 1'b0));
    pick = uncancelled_issued;
    choice = carried_clears;
    while (cycle < restart) @(posedge clk);
    watch_ready = 1'b1;
    while (cycle < restart + 11 * FRAME) @(posedge clk);
    watch_ready = 1'b0;
    run_until_drained("uncancelled", 3000);
    for (int n = 0; n < SLOTS; n++) check_frame_spacing("uncancelled", 1 + n, 16);
    if (uncancelled_issued - pick != 10 + 10 * FRAME / 2) begin
      fail($sformatf("uncancelled: %0d symbols issued uncancelled, expected %0d", uncancelled_issued - pick,
                     10 + 10 * FRAME / 2));
    end
    if (ready_low_watched != 0) fail($sformatf("uncancelled: in_ready low for %0d clocks", ready_low_watched));
    if (issue_started[11].size() == 0 || !issue_started[11][$]) fail("uncancelled: context 11 did not start at the end");
    if (carried_clears == choice) fail("uncancelled: no carried clear reached a start");

    // Start each slot's channel at every arrival phase, so that the longest
    // first waits hold two of its symbols at once. in_ready must stay high,
    // because the slot queue keeps room for them.
    $display("sched bench: slot channels at every arrival phase");
    for (int offset = 0; offset < FRAME; offset++) begin
      apply_reset(4);
      base = cycle + 2 * FRAME - model_phase + offset;
      for (int n = 0; n < SLOTS; n++) wide_channel(1 + n, base + n * SLOT_SPACING, 6, 3, 0);
      while (cycle < base) @(posedge clk);
      watch_ready = 1'b1;
      pick = ready_low_watched;
      while (cycle < base + 6 * FRAME) @(posedge clk);
      watch_ready = 1'b0;
      run_until_drained("arrival phases", 3000);
      for (int n = 0; n < SLOTS; n++) check_frame_spacing("arrival phases", 1 + n, 6);
      if (ready_low_watched != pick) begin
        fail($sformatf("arrival phases, offset %0d: in_ready low for %0d clocks", offset, ready_low_watched - pick));
      end
    end

    // Give a slot back by a clear of its owner and then by narrow settings of
    // the context that took it, each time to a wide context waiting without a
    // slot
    $display("sched bench: slot release by a clear and by narrow settings");
    apply_reset(4);
    base = cycle + 20;
    pick = releases_by_clear;
    choice = releases_by_settings;
    schedule(base - 5, settings_word(1, 2, 2, 1'b1));
    for (int n = 0; n < 14; n++) begin
      if (n < 5 || n >= 9) schedule(base + n * FRAME, symbol_word(1, n, n, 1'b0));
    end
    for (int n = 1; n < SLOTS; n++) wide_channel(1 + n, base + n * SLOT_SPACING, 14, 2, 0);
    schedule(base + 2 * FRAME - 5, settings_word(8, 4, 4, 1'b1));
    for (int n = 2; n < 9; n++) schedule(base + n * FRAME + 4, symbol_word(8, n, n, 1'b0));
    schedule(base + 5 * FRAME + 3, clear_word(1));
    schedule(base + 9 * FRAME + 20, settings_word(8, 4, 4, 1'b0));
    run_until_drained("slot release", 3000);
    if (releases_by_clear == pick) fail("slot release: no slot was given back by a clear");
    if (releases_by_settings == choice) fail("slot release: no slot was given back by narrow settings");
    if (uncancelled_count(8) == 0 || uncancelled_count(8) == issue_times[8].size()) begin
      fail("slot release: context 8 did not go from uncancelled to a slot");
    end
    if (uncancelled_count(1) == 0 || issue_started[1].size() != 10 || !issue_started[1][$]) begin
      fail("slot release: context 1 did not lose its slot and take one again");
    end

    // Take a slot at every phase after a narrow start. With one stage unit
    // the first slot phase can fall 12 to 15 clocks after that start, and
    // then passes unused.
    $display("sched bench: a slot taken just after a narrow start");
    pick = unit_waits;
    for (int offset = 0; offset < FRAME; offset++) begin
      apply_reset(4);
      base = cycle + 10;
      schedule(base, settings_word(7, 1, 1, 1'b1));
      schedule(base + 1, symbol_word(6, 1, 1, 1'b0));
      for (int n = 0; n < 3; n++) schedule(base + 1 + offset + n * FRAME, symbol_word(7, n, n, 1'b0));
      run_until_drained("slot after a start", 500);
    end
    if ((unit_waits != pick) != (START_GAP > FIRST_WAIT)) begin
      fail($sformatf("slot after a start: %0d slot phases waited for the stage unit", unit_waits - pick));
    end

    $display("sched bench: reset in mid traffic");
    apply_reset(4);
    base = cycle + 10;
    for (int ctx = 1; ctx <= 3; ctx++) wide_channel(ctx, base + ctx * 3, 10, 2, 10);
    narrow_traffic(8, 8, base, base + 10 * FRAME, 5);
    repeat (150) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b0;
    plan.delete();
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    base = cycle + 1;
    for (int ctx = 1; ctx <= 3; ctx++) schedule(base + ctx, symbol_word(ctx, ctx, ctx, 1'b0));
    narrow_traffic(8, 8, base + 4, base + 100, 3);
    run_until_drained("after reset", 2000);

    for (int load = 0; load < 2; load++) begin
      $display("sched bench: random soak of %0d clocks, %s load", soak,
               load == 0 ? "heavy" : "light");
      apply_reset(4);
      base = cycle + 10;
      for (int t = 0; t < soak; t++) begin
        choice = $urandom_range(0, 99) * (load == 0 ? 1 : 4);
        pick = $urandom_range(0, 31);
        if (choice < 30) schedule(base + t, symbol_word(pick, $urandom, $urandom, 1'($urandom)));
        else if (choice < 33) schedule(base + t, settings_word(pick, $urandom, $urandom,
                                                                $urandom_range(0, 3) == 0));
        else if (choice < 35) schedule(base + t, clear_word(pick));
        else if (choice < 37) schedule(base + t, marker_word(pick));
      end
      run_until_drained("soak", soak * 10);
    end

    $display("sched bench: %0d symbols and %0d markers issued, %0d slot takes", symbols_issued,
             markers_issued, slot_takes);
    $display("sched bench: %0d wide symbols served as narrow, %0d slot waits, %0d narrow waits",
             wide_as_narrow, slot_waits, narrow_waits);
    $display("sched bench: %0d markers held back by a slot start", marker_holds);
    $display("sched bench: %0d symbols issued uncancelled, %0d carried clears, %0d slot phases waiting for the unit",
             uncancelled_issued, carried_clears, unit_waits);
    $display("sched bench: %0d slots given back by a clear and %0d by narrow settings", releases_by_clear,
             releases_by_settings);
    if (slot_waits == 0 || narrow_waits == 0) begin
      fail("an ordering wait between the queues was never seen");
    end
    if (errors == 0) begin
      $display("PASS icf_ctx_sched_tb");
    end else begin
      $display("FAIL icf_ctx_sched_tb: %0d errors", errors);
      $fatal(1, "icf_ctx_sched_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $fatal(1, "icf_ctx_sched_tb: watchdog expired");
  end

endmodule
