// Lane port testbench
`timescale 1ns/1ps

module icf_lane_tb;

  localparam int CONTEXTS = 32;
  localparam int FRAME = 27;
  localparam int RUN_CLOCKS = 60000;
  localparam int HANG_CLOCKS = 1500;
  localparam int WATCHDOG_CLOCKS = 200000;
  localparam int SHOW_ERRORS = 20;

  // Take the lane size from the define that the lane reads
`ifdef ICF_STAGE_UNITS
  localparam int STAGE_UNITS = `ICF_STAGE_UNITS;
`else
  localparam int STAGE_UNITS = 1;
`endif
  localparam int SLOTS = (STAGE_UNITS == 2) ? 3 : 1;

  // Word kinds at the lane ports
  localparam logic [1:0] IN_SYMBOL = 2'd0;
  localparam logic [1:0] IN_SETTINGS = 2'd1;
  localparam logic [1:0] IN_CLEAR = 2'd2;
  localparam logic [1:0] IN_MARKER = 2'd3;
  localparam logic [1:0] OUT_DECISION = 2'd0;
  localparam logic [1:0] OUT_UNCANCELLED = 2'd1;
  localparam logic [1:0] OUT_MARKER = 2'd3;

  // What the next word of a context must be
  localparam int EXPECT_DECISION = 0;
  localparam int EXPECT_UNCANCELLED = 1;
  localparam int EXPECT_EITHER = 2;
  localparam int EXPECT_MARKER = 3;
  localparam int EXPECT_OWNED = 4;
  localparam int EXPECT_BESIDE_FREE = 5;
  localparam int EXPECT_NO_SLOT = 6;

  // Slot ownership seen from the words taken
  localparam int SLOT_FREE = 0;
  localparam int SLOT_HELD = 1;
  localparam int SLOT_LEAVING = 2;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        in_ready;
  logic        out_valid;
  logic [39:0] out_data;
  logic [3:0]  scan_out;

  icf_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_ready  (in_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  real period_ns;
  int  seed;
  bit  trace;
  int  cycle = 0;
  int  errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= SHOW_ERRORS) $display("ERROR clock %0d: %s", cycle, message);
  endfunction

  // Random numbers from the bench's own generator, so that every simulator
  // plays the same traffic for a seed
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // Junk between the words and the reset times and lengths draw from a
  // second generator, so that lane timing does not move the traffic
  int unsigned junk_state = 32'h2545f491;

  function automatic int unsigned next_junk();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 17;
    junk_state ^= junk_state << 5;
    return junk_state;
  endfunction

  // Lane words
  function automatic logic [31:0] symbol_word(int context_id);
    logic [31:0] word;
    word = next_random();
    word[31:30] = IN_SYMBOL;
    word[29:25] = 5'(context_id);
    word[24] = (pick(0, 3) == 0);
    return word;
  endfunction

  function automatic logic [31:0] settings_word(int context_id, bit wide);
    logic [31:0] word;
    word = {IN_SETTINGS, 5'(context_id), 25'd0};
    word[24:22] = 3'(pick(0, 4));
    word[21:19] = 3'(pick(0, 7));
    word[18] = wide;
    return word;
  endfunction

  function automatic logic [31:0] clear_word(int context_id);
    return {IN_CLEAR, 5'(context_id), 25'd0};
  endfunction

  function automatic logic [31:0] marker_word(int context_id);
    return {IN_MARKER, 5'(context_id), 25'd0};
  endfunction

  // Words waiting to be offered, each with its earliest clock and the clock
  // after its take in which to assert a reset (0 for none)
  logic [31:0] send_word [$];
  int          send_at [$];
  int          send_reset [$];

  // Words taken and not yet answered, per lane context
  int pending_expect [CONTEXTS][$];
  int pending_gap [CONTEXTS][$];
  int pending_taken [CONTEXTS][$];

  // Lane context state as the taken words set it. The lane picks a free slot
  // by its phase, which the ports do not show, so only the number of owned
  // slots is followed.
  bit context_wide [CONTEXTS];
  int slot_state [SLOTS] = '{default: SLOT_FREE};
  int slot_owner [SLOTS] = '{default: 0};
  bit slots_unknown = 0;

  // Reset control
  int  reset_due = -1;
  bit  in_reset = 0;
  bit  ready_checks = 0;
  int  running_clocks = 0;
  bit  ready_seen = 0;
  int  reset_clocks = 0;
  real last_edge_time = -1.0;
  real last_reset_time = -1.0;

  // Counts
  int symbols_taken = 0;
  int markers_taken = 0;
  int settings_taken = 0;
  int clears_taken = 0;
  int words_out [4];
  int owner_decisions = 0;
  int beside_owner = 0;
  int free_decisions = 0;
  int beside_free = 0;
  int no_slot_decisions = 0;
  int full_owner_decisions = 0;
  int either_kinds = 0;
  int resets = 0;
  int words_lost = 0;
  int markers_lost = 0;
  int marker_word_resets = 0;
  int swept_resets [1:8];
  int ready_low_clocks = 0;
  int slot_takes = 0;
  int full_takes = 0;

  function automatic bit lane_idle();
    for (int c = 0; c < CONTEXTS; c++) begin
      if (pending_expect[c].size() != 0) return 0;
    end
    return 1;
  endfunction

  function automatic bit has_symbols(int context_id);
    for (int i = 0; i < pending_expect[context_id].size(); i++) begin
      if (pending_expect[context_id][i] != EXPECT_MARKER) return 1;
    end
    return 0;
  endfunction

  function automatic int count_slots(int state);
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_state[s] == state) count++;
    end
    return count;
  endfunction

  // Slot of a context that holds one or gives it back, else -1
  function automatic int slot_of(int context_id);
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_state[s] != SLOT_FREE && slot_owner[s] == context_id) return s;
    end
    return -1;
  endfunction

  function automatic int free_slot();
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_state[s] == SLOT_FREE) return s;
    end
    return -1;
  endfunction

  function automatic bit slots_free();
    return !slots_unknown && count_slots(SLOT_FREE) == SLOTS;
  endfunction

  function automatic string owner_names();
    string names;
    int count;
    int owners;
    owners = SLOTS - count_slots(SLOT_FREE);
    if (owners == 0) return "no owner";
    names = (owners == 1) ? "owner" : "owners";
    count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_state[s] == SLOT_FREE) continue;
      count++;
      if (count == 1) names = $sformatf("%s %0d", names, slot_owner[s]);
      else if (count == owners) names = $sformatf("%s and %0d", names, slot_owner[s]);
      else names = $sformatf("%s, %0d", names, slot_owner[s]);
    end
    return names;
  endfunction

  // Accept either kind for the outstanding symbols of other contexts once the
  // last free slot is taken or a full set starts to give one back, because
  // they may issue on either side of the change. A slot owner's own symbols
  // issue from its slot and stay cancelled.
  function automatic void loosen_others(int owner);
    for (int c = 0; c < CONTEXTS; c++) begin
      if (c == owner) continue;
      for (int i = 0; i < pending_expect[c].size(); i++) begin
        if (pending_expect[c][i] != EXPECT_MARKER && pending_expect[c][i] != EXPECT_OWNED) begin
          pending_expect[c][i] = EXPECT_EITHER;
        end
      end
    end
  endfunction

  // Give the kind of a symbol whose context owns no slot. It leaves
  // uncancelled only if every slot is owned when it issues. Either kind is
  // accepted while a slot that is given back may already be free.
  function automatic int expect_beside(bit wide);
    if (count_slots(SLOT_FREE) == SLOTS) return EXPECT_DECISION;
    if (count_slots(SLOT_FREE) != 0) return EXPECT_BESIDE_FREE;
    if (count_slots(SLOT_HELD) == SLOTS) return wide ? EXPECT_NO_SLOT : EXPECT_UNCANCELLED;
    return EXPECT_EITHER;
  endfunction

  // Follow slot ownership through a symbol taken and give its expected kind
  function automatic int expect_symbol(int context_id);
    int slot;
    if (slots_unknown) return EXPECT_EITHER;
    slot = slot_of(context_id);

    // Join the owned slot, or take it back before its release completes
    if (slot >= 0 && slot_state[slot] == SLOT_HELD) return EXPECT_OWNED;
    if (slot >= 0 && context_wide[context_id]) begin
      slot_state[slot] = SLOT_HELD;
      return EXPECT_OWNED;
    end

    // Issue after the queue of the slot given back is empty, with that slot free
    if (slot >= 0) return (SLOTS - count_slots(SLOT_FREE) > 1) ? EXPECT_BESIDE_FREE : EXPECT_DECISION;

    // Take a free slot
    if (context_wide[context_id]) begin
      slot = free_slot();
      if (slot >= 0) begin
        slot_state[slot] = SLOT_HELD;
        slot_owner[slot] = context_id;
        slot_takes++;
        if (count_slots(SLOT_FREE) == 0) begin
          full_takes++;
          loosen_others(context_id);
        end
        return EXPECT_OWNED;
      end
      if (count_slots(SLOT_LEAVING) != 0) begin
        fail($sformatf("plan: wide context %0d sent while every slot is owned and one is given back", context_id));
        slots_unknown = 1;
        return EXPECT_EITHER;
      end
    end
    return expect_beside(context_wide[context_id]);
  endfunction

  // Start the release of a context's slot
  function automatic void leave_slot(int context_id);
    int slot;
    slot = slot_of(context_id);
    if (slots_unknown || slot < 0 || slot_state[slot] != SLOT_HELD) return;
    if (count_slots(SLOT_HELD) == SLOTS) loosen_others(context_id);
    slot_state[slot] = SLOT_LEAVING;
  endfunction

  // Record a word taken by the lane
  function automatic void take(logic [31:0] word);
    int context_id;
    context_id = int'(word[29:25]);
    if (trace) $display("TRACE clock %0d: take %h", cycle, word);
    case (word[31:30])
      IN_SYMBOL: begin
        pending_expect[context_id].push_back(expect_symbol(context_id));
        pending_gap[context_id].push_back(int'(word[24]));
        pending_taken[context_id].push_back(cycle);
        symbols_taken++;
      end
      IN_SETTINGS: begin
        context_wide[context_id] = word[18];
        if (!word[18]) leave_slot(context_id);
        settings_taken++;
      end
      IN_CLEAR: begin
        leave_slot(context_id);
        clears_taken++;
      end
      default: begin
        pending_expect[context_id].push_back(EXPECT_MARKER);
        pending_gap[context_id].push_back(0);
        pending_taken[context_id].push_back(cycle);
        markers_taken++;
      end
    endcase
  endfunction

  // Match a word that left the lane with the oldest word of its context
  function automatic void answer(logic [39:0] word);
    int kind;
    int context_id;
    int expected;
    int gap;
    int taken;
    kind = int'(word[39:38]);
    context_id = int'(word[35:31]);
    words_out[kind]++;
    if (trace) $display("TRACE clock %0d: out %h", cycle, word);
    if (word[37:36] != 2'd0 || word[39:38] == 2'd2) begin
      fail($sformatf("malformed word %h", word));
      return;
    end
    if (pending_expect[context_id].size() == 0) begin
      fail($sformatf("word %h of kind %0d for context %0d, which has nothing outstanding", word, kind, context_id));
      return;
    end
    expected = pending_expect[context_id].pop_front();
    gap = pending_gap[context_id].pop_front();
    taken = pending_taken[context_id].pop_front();

    if (expected == EXPECT_MARKER) begin
      if (word[39:38] != OUT_MARKER) begin
        fail($sformatf("word %h of kind %0d for context %0d, whose next word is for the marker taken at clock %0d",
                       word, kind, context_id, taken));
      end else if (word[30:0] != 31'd0) begin
        fail($sformatf("marker word %h for context %0d with a field set", word, context_id));
      end
      return;
    end

    if (word[39:38] == OUT_MARKER) begin
      fail($sformatf("marker word %h for context %0d, whose next word is for the symbol taken at clock %0d",
                     word, context_id, taken));
      return;
    end
    if (int'(word[30]) != gap) begin
      fail($sformatf("word %h for context %0d with gap flag %0d, symbol taken at clock %0d had %0d",
                     word, context_id, word[30], taken, gap));
    end
    case (expected)
      EXPECT_DECISION: begin
        if (word[39:38] != OUT_DECISION) begin
          fail($sformatf("word %h for context %0d of kind %0d, symbol taken at clock %0d with no slot owner should be cancelled",
                         word, context_id, kind, taken));
        end else begin
          free_decisions++;
        end
      end
      EXPECT_BESIDE_FREE: begin
        if (word[39:38] != OUT_DECISION) begin
          fail($sformatf("word %h for context %0d of kind %0d, symbol taken at clock %0d with a slot free should be cancelled beside %s",
                         word, context_id, kind, taken, owner_names()));
        end else begin
          beside_free++;
        end
      end
      EXPECT_OWNED: begin
        if (word[39:38] != OUT_DECISION) begin
          fail($sformatf("word %h for context %0d of kind %0d, symbol taken at clock %0d by the slot owner should be cancelled",
                         word, context_id, kind, taken));
        end else begin
          owner_decisions++;
          if (count_slots(SLOT_FREE) == 0) full_owner_decisions++;
        end
      end
      EXPECT_UNCANCELLED, EXPECT_NO_SLOT: begin
        if (word[39:38] != OUT_UNCANCELLED) begin
          fail($sformatf("word %h for context %0d of kind %0d, symbol taken at clock %0d should be uncancelled beside %s",
                         word, context_id, kind, taken, owner_names()));
        end else begin
          beside_owner++;
          if (expected == EXPECT_NO_SLOT) no_slot_decisions++;
        end
      end
      default: either_kinds++;
    endcase
  endfunction

  // Report and drop words that never came out
  function automatic void check_hang();
    for (int c = 0; c < CONTEXTS; c++) begin
      if (pending_taken[c].size() != 0 && cycle - pending_taken[c][0] > HANG_CLOCKS) begin
        fail($sformatf("context %0d %s taken at clock %0d has no word out", c,
                       (pending_expect[c][0] == EXPECT_MARKER) ? "marker" : "symbol", pending_taken[c][0]));
        pending_expect[c].delete();
        pending_gap[c].delete();
        pending_taken[c].delete();
      end
    end
  endfunction

  // Forget the words in flight and the lane's state at a reset
  function automatic void forget_lane();
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int i = 0; i < pending_expect[c].size(); i++) begin
        words_lost++;
        if (pending_expect[c][i] == EXPECT_MARKER) markers_lost++;
      end
      pending_expect[c].delete();
      pending_gap[c].delete();
      pending_taken[c].delete();
      context_wide[c] = 0;
    end
    for (int s = 0; s < SLOTS; s++) slot_state[s] = SLOT_FREE;
    slots_unknown = 0;
    send_word.delete();
    send_at.delete();
    send_reset.delete();
  endfunction

  // Watch the ports at every rising edge
  always @(posedge clk) begin
    cycle++;
    last_edge_time = $realtime;

    if (rst_n !== 1'b1) begin
      // Judge the first reset from its second clock, because a lane that starts
      // with its synchronizer low sees no reset edge and resets at the first clock
      if (ready_checks || reset_clocks > 0) begin
        if (in_ready !== 1'b0) fail($sformatf("in_ready %b in reset", in_ready));
        if (out_valid !== 1'b0) fail($sformatf("out_valid %b in reset", out_valid));
      end
      reset_clocks++;
      running_clocks = 0;
      ready_seen = 0;
    end else begin
      reset_clocks = 0;
      running_clocks++;

      // See in_ready rise in the fourth clock after rst_n, behind the lane's synchronizer and its register
      if (!ready_seen) begin
        if ((in_ready === 1'b1) != (running_clocks == 4)) begin
          fail($sformatf("in_ready %b in the clock %0d after rst_n rose", in_ready, running_clocks - 1));
        end
        if (in_ready === 1'b1 || running_clocks > 4) ready_seen = 1;
      end else if (in_ready !== 1'b1) begin
        ready_low_clocks++;
      end

      if (out_valid === 1'b1) begin
        answer(out_data);
        if (out_data[39:38] == OUT_MARKER && reset_due < cycle && next_junk() % 16 == 0) begin
          reset_due = cycle;
          marker_word_resets++;
        end
      end else if (out_valid !== 1'b0) begin
        fail($sformatf("out_valid %b", out_valid));
      end

      // Free a slot once its leaving owner has nothing left in the lane
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_state[s] == SLOT_LEAVING && !has_symbols(slot_owner[s])) slot_state[s] = SLOT_FREE;
      end

      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        if (send_word.size() == 0 || send_word[0] !== in_data) begin
          fail($sformatf("bench: word %h taken that was not offered", in_data));
        end else begin
          if (send_reset[0] > 0 && reset_due < cycle) begin
            reset_due = cycle + send_reset[0] - 1;
            swept_resets[send_reset[0]]++;
          end
          void'(send_word.pop_front());
          void'(send_at.pop_front());
          void'(send_reset.pop_front());
        end
        take(in_data);
      end
      check_hang();
    end
  end

  // Drive junk in the first half of each clock and the offered word from
  // the falling edge. A lane whose in_ready follows in_valid or in_data then
  // shows it between the edges.
  initial begin
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      in_valid = next_junk() % 2 == 0;
      in_data = next_junk();
      @(negedge clk);
      if (rst_n === 1'b1 && send_word.size() != 0 && send_at[0] <= cycle) begin
        in_valid = 1'b1;
        in_data = send_word[0];
      end else begin
        in_valid = 1'b0;
        in_data = next_junk();
      end
    end
  end

  // Require in_ready to change only at a clock edge or at the reset
  always @(in_ready) begin
    if (ready_checks && $realtime != last_edge_time && $realtime != last_reset_time) begin
      fail($sformatf("in_ready changed to %b at %.3f ns, between clock edges", in_ready, $realtime));
    end
  end

  always @(negedge rst_n) begin
    last_reset_time = $realtime;
    forget_lane();
  end

  // Assert the reset inside the clock that reset_due names, and hold it for
  // reset_min to reset_min + 6 clocks
  int reset_min;

  task automatic pulse_reset();
    int length;
    length = reset_min + int'(next_junk() % 7);
    #(period_ns * (0.05 + 0.008 * (real'(next_junk() % 100) + 0.5)));
    in_reset = 1;
    rst_n = 1'b0;
    resets++;
    if (trace) $display("TRACE clock %0d: reset for %0d clocks", cycle, length);
    repeat (length) @(posedge clk);
    #(period_ns * (0.1 + 0.008 * (real'(next_junk() % 100) + 0.5)));
    rst_n = 1'b1;
    in_reset = 0;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #(period_ns * 0.05);
      if (reset_due == cycle && !in_reset) pulse_reset();
    end
  end

  // Step the episodes just after each edge, once the port monitor has run
  task automatic next_clock();
    @(posedge clk);
    #(period_ns * 0.02);
  endtask

  // Plan of one episode, in clocks from its start
  logic [31:0] plan_word [$];
  int          plan_at [$];
  int          plan_reset [$];
  bit          plan_used [int];

  // Put a word into the plan at the first free clock from at
  task automatic plan(int at, logic [31:0] word, int reset_after = 0);
    int position;
    while (plan_used.exists(at)) at++;
    plan_used[at] = 1;
    position = 0;
    while (position < plan_at.size() && plan_at[position] < at) position++;
    plan_word.insert(position, word);
    plan_at.insert(position, at);
    plan_reset.insert(position, reset_after);
  endtask

  // Hand the plan to the sender and wait until it is sent or lost to a reset
  task automatic play(int reset_from = -1);
    int start;
    start = cycle + 2;
    foreach (plan_word[i]) begin
      send_word.push_back(plan_word[i]);
      send_at.push_back(start + plan_at[i]);
      send_reset.push_back(plan_reset[i]);
    end
    if (reset_from >= 0 && reset_due < cycle) reset_due = start + reset_from;
    plan_word.delete();
    plan_at.delete();
    plan_reset.delete();
    plan_used.delete();
    while (send_word.size() != 0) next_clock();
  endtask

  // Wait until the lane runs after any reset
  task automatic settle();
    do next_clock(); while (in_reset || rst_n !== 1'b1 || running_clocks <= 4 || reset_due >= cycle);
  endtask

  task automatic wait_idle();
    int since;
    since = cycle;
    settle();
    while (!lane_idle() && cycle - since < 2 * HANG_CLOCKS) next_clock();
    settle();
  endtask

  // Pick a context that is not wide in this episode
  bit episode_wide [CONTEXTS];

  function automatic int other_context();
    int c;
    do c = pick(0, CONTEXTS - 1); while (episode_wide[c]);
    return c;
  endfunction

  // Plan narrow traffic of every kind between two clocks
  task automatic plan_narrow(int from, int to, int spacing);
    int at;
    int c;
    int choice;
    at = from;
    while (at < to) begin
      c = other_context();
      choice = pick(0, 99);
      if (choice < 70) plan(at, symbol_word(c));
      else if (choice < 78) plan(at, settings_word(c, 0));
      else if (choice < 86) plan(at, clear_word(c));
      else plan(at, marker_word(c), (pick(0, 9) == 0) ? pick(1, 8) : 0);
      at += pick(1, 2 * spacing);
    end
  endtask

  // Narrow contexts only, sparse to dense, where the densest fills the narrow FIFO
  task automatic narrow_episode();
    int length;
    int spacing;
    spacing = pick(3, 30);
    length = (spacing < 8) ? pick(100, 250) : pick(200, 600);
    plan_narrow(0, length, spacing);
    play((pick(0, 5) == 0) ? pick(0, length) : -1);
  endtask

  // Plan a wide context that sends one symbol a frame between two clocks and
  // then turns narrow, and give the clock of its first symbol
  task automatic plan_wide(int context_id, int from, int to, output int first_symbol);
    int at;
    plan(from, settings_word(context_id, 1));
    first_symbol = from + pick(1, 26);
    for (at = first_symbol; at < to; at += FRAME) plan(at, symbol_word(context_id));
    plan(to, settings_word(context_id, 0));
  endtask

  // Give the slot back between two symbols of the owner by a clear, or by
  // narrow settings followed by wide ones
  task automatic plan_pause(int owner, int first, int symbols);
    int pause;
    int at;
    pause = first + FRAME * pick(1, symbols - 3);
    pause += pick(1, 12);
    if (pick(0, 1) == 0) begin
      plan(pause, clear_word(owner));
    end else begin
      plan(pause, settings_word(owner, 0));
      at = pause + pick(1, 8);
      plan(at, settings_word(owner, 1));
    end
  endtask

  // One wide context owns a slot at one symbol a frame, beside narrow
  // traffic, further wide contexts and maybe a pause of the owner. With one
  // slot a second wide context finds no slot. With three, up to three
  // further contexts start in nested windows, so that the second and third
  // take the other slots and the fourth finds none.
  task automatic wide_episode();
    int owner;
    int symbols;
    int first;
    int last;
    int further;
    int extra;
    int extra_from;
    int extra_to;
    int window_from;
    int window_to;
    int full_from;
    int full_to;
    int at;
    for (int c = 0; c < CONTEXTS; c++) episode_wide[c] = 0;
    owner = pick(0, CONTEXTS - 1);
    episode_wide[owner] = 1;
    symbols = (SLOTS == 1) ? pick(8, 20) : pick(12, 24);
    first = pick(2, 12);
    last = first + FRAME * (symbols - 1);

    plan(0, settings_word(owner, 1));
    for (int k = 0; k < symbols; k++) plan(first + FRAME * k, symbol_word(owner));

    // Put markers of the owner behind some of its symbols, where they wait for the slot queue
    for (int k = 0; k < symbols; k++) begin
      if (pick(0, 3) == 0) begin
        at = first + FRAME * k + pick(1, 20);
        plan(at, marker_word(owner), (pick(0, 7) == 0) ? pick(1, 8) : 0);
      end
    end

    full_from = -1;
    full_to = -1;
    if (SLOTS == 1) begin
      if (pick(0, 2) == 0) begin
        extra = other_context();
        episode_wide[extra] = 1;
        extra_from = first + FRAME + pick(1, 20);
        extra_to = extra_from + FRAME * pick(2, symbols - 4);
        plan_wide(extra, extra_from, extra_to, at);
      end else if (pick(0, 1) == 0) begin
        plan_pause(owner, first, symbols);
      end
    end else begin
      // Start each further context after the first symbol of the one before
      // and stop it a frame before that one turns narrow
      further = pick(0, 3);
      window_from = first;
      window_to = last;
      for (int k = 0; k < further; k++) begin
        extra_from = window_from + pick(1, 26);
        extra_to = window_to - FRAME - pick(0, 20);
        if (extra_to - extra_from < 2 * FRAME) break;
        extra = other_context();
        episode_wide[extra] = 1;
        plan_wide(extra, extra_from, extra_to, window_from);
        window_to = extra_to;
        if (k == 1) begin
          full_from = window_from;
          full_to = extra_to;
        end
      end

      // Pause the owner only while no context waits for a slot, because a
      // wide symbol that finds no free slot while the owner gives its slot
      // back could go either way
      if (further < 3 && pick(0, 1) == 0) plan_pause(owner, first, symbols);
    end

    // Keep narrow symbols beside fewer than three owners near the rate that
    // the free phases allow, and send them densely while every slot is owned
    at = pick(0, 6);
    if (SLOTS == 1) begin
      plan_narrow(at, last, pick(2, 12));
    end else begin
      plan_narrow(at, last, pick(8, 24));
      if (full_from >= 0) plan_narrow(full_from + 1, full_to, pick(2, 8));
    end

    // Give the slot back with narrow settings, or with a clear followed by them
    if (pick(0, 1) == 0) begin
      at = last + pick(1, 26);
      plan(at, settings_word(owner, 0));
    end else begin
      plan(last + pick(1, 20), clear_word(owner));
      at = last + pick(21, 30);
      plan(at, settings_word(owner, 0));
    end
    for (int c = 0; c < CONTEXTS; c++) episode_wide[c] = 0;
    play((pick(0, 5) == 0) ? pick(0, last) : -1);

    // Let every release complete before another context turns wide
    while (!slots_free() && !in_reset) next_clock();
  endtask

  // Reset an idle lane in each clock of a lone word's flight, from the
  // clock after its take to the clock after its word leaves
  task automatic sweep_episode(bit markers);
    int c;
    for (int k = 1; k <= 8; k++) begin
      wait_idle();
      c = pick(0, CONTEXTS - 1);
      plan(0, markers ? marker_word(c) : symbol_word(c), k);
      play();
      settle();
    end
  endtask

  initial begin
    int episode;
    int choice;
    int start_time;

    // Read the plusargs before any process uses the period
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.2337;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("reset_min=%d", reset_min)) reset_min = 4;
    random_state = 32'(seed) * 32'd2654435761 + 32'd12345;
    if (random_state == 0) random_state = 1;
    $display("INFO icf_lane_tb seed %0d, period %.4f ns, %0d stage %s", seed, period_ns, STAGE_UNITS,
             (STAGE_UNITS == 1) ? "unit" : "units");

    // Start the clock and the watchdog
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(period_ns * real'(WATCHDOG_CLOCKS));
        $display("BENCH FAIL watchdog at clock %0d", cycle);
        $error("icf_lane_tb watchdog");
        $finish;
      end
    join_none

    // Assert the reset before the first edge and release it after five clocks
    #(period_ns * 0.01);
    rst_n = 1'b0;
    in_reset = 1;
    repeat (5) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    in_reset = 0;
    ready_checks = 1;
    settle();

    episode = 0;
    start_time = 0;
    while (cycle < RUN_CLOCKS) begin
      if (!slots_free()) fail("bench: an episode starts with a slot owned");
      choice = pick(0, 9);
      if (episode == 0 || episode == 9) sweep_episode(1);
      else if (episode == 5) sweep_episode(0);
      else if (choice < 5) wide_episode();
      else narrow_episode();
      episode++;
      if (cycle - start_time >= 4000) begin
        $display("INFO clock %0d: %0d episodes, %0d resets, %0d words out, %0d errors",
                 cycle, episode, resets, words_out[0] + words_out[1] + words_out[3], errors);
        start_time = cycle;
      end
    end

    // Drain the lane
    wait_idle();
    repeat (20) next_clock();
    if (!lane_idle()) fail("lane not drained at the end of the run");

    $display("INFO taken: %0d symbols, %0d markers, %0d settings, %0d clears", symbols_taken, markers_taken,
             settings_taken, clears_taken);
    $display("INFO out: %0d decisions, %0d uncancelled, %0d markers", words_out[0], words_out[1], words_out[3]);
    $display("INFO kinds checked: %0d owner decisions, %0d uncancelled beside an owner, %0d with no owner, %0d left free",
             owner_decisions, beside_owner, free_decisions, either_kinds);
    $display("INFO %0d slot takes, %0d clocks with in_ready low out of reset", slot_takes, ready_low_clocks);
    if (SLOTS > 1) begin
      $display("INFO slots: %0d takes of the last free slot, %0d owner decisions with every slot owned, %0d cancelled beside an owner with a slot free, %0d uncancelled wide symbols that found no free slot",
               full_takes, full_owner_decisions, beside_free, no_slot_decisions);
    end
    $display("INFO %0d resets, %0d words lost in them (%0d markers), %0d right after a marker word",
             resets, words_lost, markers_lost, marker_word_resets);
    $display("INFO resets in clock 1 to 8 after a take: %0d %0d %0d %0d %0d %0d %0d %0d", swept_resets[1],
             swept_resets[2], swept_resets[3], swept_resets[4], swept_resets[5], swept_resets[6], swept_resets[7],
             swept_resets[8]);

    // Require the run to have reached every case
    if (owner_decisions < 50) fail($sformatf("only %0d owner decisions checked", owner_decisions));
    if (beside_owner < 50) fail($sformatf("only %0d uncancelled decisions checked", beside_owner));
    if (free_decisions < 50) fail($sformatf("only %0d decisions with no owner checked", free_decisions));
    if (SLOTS > 1) begin
      if (full_owner_decisions < 50) fail($sformatf("only %0d owner decisions with every slot owned checked", full_owner_decisions));
      if (beside_free < 50) fail($sformatf("only %0d decisions beside an owner with a slot free checked", beside_free));
      if (no_slot_decisions < 10) fail($sformatf("only %0d wide symbols with no free slot checked", no_slot_decisions));
    end
    if (markers_lost < 4) fail($sformatf("only %0d markers lost to a reset", markers_lost));
    if (marker_word_resets < 1) fail("no reset right after a marker word");
    if (ready_low_clocks < 10) fail($sformatf("in_ready low in only %0d clocks out of reset", ready_low_clocks));
    for (int k = 1; k <= 8; k++) begin
      if (swept_resets[k] < 2) fail($sformatf("only %0d resets in clock %0d after a take", swept_resets[k], k));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("icf_lane_tb failed");
    end
    $finish;
  end

endmodule
