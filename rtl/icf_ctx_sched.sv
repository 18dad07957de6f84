// Lane context scheduler

module icf_ctx_sched #(
  parameter int STAGE_UNITS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic        issue_valid,
  output logic        issue_start,
  output logic        issue_marker,
  output logic [4:0]  issue_ctx,
  output logic        issue_clear,
  output logic        issue_gap,
  output logic [11:0] issue_i,
  output logic [11:0] issue_q,
  output logic [2:0]  issue_const,
  output logic [2:0]  issue_step
);

  localparam int CONTEXTS = 32;
  localparam int FRAME = 27;
  localparam int NARROW_DEPTH = 16;
  localparam int FIRST_WAIT = 12;
  localparam int LATER_WAIT = 2;
  localparam int CONTEXT_GAP = 24;
  localparam int AGE_LIMIT = 15;

  // Space the starts and the slots by the number of stage units
  localparam int SLOTS = (STAGE_UNITS == 2) ? 3 : 1;
  localparam int SLOT_SPACING = FRAME / SLOTS;
  localparam int START_GAP = 16 / STAGE_UNITS;

  // Hold two waiting symbols of a wide channel besides the arriving one,
  // because a symbol that takes the last free slot waits up to 38 clocks
  // for its phase.
  localparam int SLOT_DEPTH = 4;
  localparam int COUNT_BITS = $clog2(SLOT_DEPTH + 1);
  localparam int ROOM_BITS = COUNT_BITS + 1;
  localparam int GAP_BITS = $clog2(START_GAP + 1);

  localparam logic [1:0] KIND_SYMBOL = 2'd0;
  localparam logic [1:0] KIND_SETTINGS = 2'd1;
  localparam logic [1:0] KIND_CLEAR = 2'd2;
  localparam logic [1:0] KIND_MARKER = 2'd3;

  typedef struct packed {
    logic        gap;
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    logic [2:0]  const_code;
    logic [2:0]  step;
    logic        clear;
  } symbol_t;

  // Count clocks to a slot phase
  function automatic logic [4:0] phase_distance(input logic [4:0] from_phase, input int slot_phase);
    logic [5:0] sum;
    sum = 6'(slot_phase + FRAME) - {1'b0, from_phase};
    if (sum >= 6'(FRAME)) begin
      sum = sum - 6'(FRAME);
    end
    phase_distance = sum[4:0];
  endfunction

  // Register the input word
  logic        arrival_valid;
  logic [31:0] arrival_data;
  logic        accepted;

  assign accepted = in_valid && in_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival_data <= '0;
    end else begin
      arrival_valid <= accepted;
      if (accepted) begin
        arrival_data <= in_data;
      end
    end
  end

  // Count the frame
  logic [4:0] frame_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_phase <= '0;
    end else if (frame_phase == 5'(FRAME - 1)) begin
      frame_phase <= '0;
    end else begin
      frame_phase <= frame_phase + 5'd1;
    end
  end

  // Context settings and clear flags. A clear that an uncancelled symbol took
  // waits in its carry flag for the context's next start.
  logic [2:0] context_const [CONTEXTS];
  logic [2:0] context_step [CONTEXTS];
  logic       context_wide [CONTEXTS];
  logic       clear_pending [CONTEXTS];
  logic       clear_carry [CONTEXTS];

  // Slot owners and slot queues, entry 0 at the head
  logic       slot_owned [SLOTS];
  logic [4:0] slot_owner [SLOTS];
  logic       slot_first [SLOTS];
  logic       slot_leaving [SLOTS];
  logic [COUNT_BITS-1:0] slot_count [SLOTS];
  symbol_t    slot_symbol [SLOTS][SLOT_DEPTH];
  logic [3:0] slot_age [SLOTS][SLOT_DEPTH];
  logic [4:0] slot_narrow_ahead [SLOTS][SLOT_DEPTH];

  // Narrow FIFO
  logic       narrow_used [NARROW_DEPTH];
  logic       narrow_marker [NARROW_DEPTH];
  logic [4:0] narrow_ctx [NARROW_DEPTH];
  symbol_t    narrow_symbol [NARROW_DEPTH];
  logic [COUNT_BITS-1:0] narrow_slot_ahead [NARROW_DEPTH];
  logic [3:0] narrow_read_ptr;
  logic [3:0] narrow_write_ptr;
  logic [4:0] narrow_count;

  // Recent starts, newest first. Only starts of the last 23 clocks count, so
  // two are kept with starts eight clocks apart and one with starts 16 apart.
  localparam int RECENT = (CONTEXT_GAP - 1) / START_GAP;

  logic [GAP_BITS-1:0] start_age;
  logic [4:0]          recent_ctx [RECENT];
  logic [4:0]          recent_age [RECENT];

  function automatic logic recently_started(input logic [4:0] ctx, input logic [4:0] ctxs [RECENT],
                                            input logic [4:0] ages [RECENT]);
    recently_started = 1'b0;
    for (int k = 0; k < RECENT; k++) begin
      if (ctx == ctxs[k] && ages[k] < 5'(CONTEXT_GAP)) begin
        recently_started = 1'b1;
      end
    end
  endfunction

  // Decode the arriving word
  logic [1:0] arrival_kind;
  logic [4:0] arrival_ctx;
  logic       arrival_symbol;
  logic       arrival_settings;
  logic       arrival_clear;
  logic       arrival_marker;
  logic       arrival_wide;
  symbol_t    arrival_entry;

  assign arrival_kind = arrival_data[31:30];
  assign arrival_ctx = arrival_data[29:25];
  assign arrival_symbol = arrival_valid && arrival_kind == KIND_SYMBOL;
  assign arrival_settings = arrival_valid && arrival_kind == KIND_SETTINGS;
  assign arrival_clear = arrival_valid && arrival_kind == KIND_CLEAR;
  assign arrival_marker = arrival_valid && arrival_kind == KIND_MARKER;
  assign arrival_wide = context_wide[arrival_ctx];

  always_comb begin
    arrival_entry.gap = arrival_data[24];
    arrival_entry.sample_i = arrival_data[23:12];
    arrival_entry.sample_q = arrival_data[11:0];
    arrival_entry.const_code = context_const[arrival_ctx];
    arrival_entry.step = context_step[arrival_ctx];
    arrival_entry.clear = clear_pending[arrival_ctx];
  end

  // Release slots. A settings word that clears the wide flag of the owner, or
  // a clear word for it, marks the slot as leaving, and the slot is released
  // once its queue is empty. The current wide flag is not used, because a
  // later settings word can set it again before the queue drains, and the
  // context would then keep a phase chosen for its old arrival phase.
  logic             arrival_leave;
  logic [SLOTS-1:0] slot_release;
  logic [SLOTS-1:0] slot_leave;

  assign arrival_leave = (arrival_settings && !arrival_data[18]) || arrival_clear;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_release[s] = slot_owned[s] && slot_leaving[s] && slot_count[s] == '0;
      slot_leave[s] = arrival_leave && slot_owned[s] && slot_owner[s] == arrival_ctx;
    end
  end

  // Find the owned or free slot. A slot released in this clock is free, so
  // the first symbol after the return to wide takes a slot of its own.
  logic [SLOTS-1:0] owner_hit;
  logic             owner_any;
  logic             free_any;
  logic [1:0]       free_slot;
  logic [4:0]       free_distance;
  logic [4:0]       arrival_distance [SLOTS];

  always_comb begin
    owner_any = 1'b0;
    free_any = 1'b0;
    free_slot = '0;
    free_distance = '0;
    for (int s = 0; s < SLOTS; s++) begin
      owner_hit[s] = slot_owned[s] && !slot_release[s] && slot_owner[s] == arrival_ctx;
      arrival_distance[s] = phase_distance(frame_phase,
                                           (s * SLOT_SPACING + FRAME - FIRST_WAIT) % FRAME);
      if (owner_hit[s]) begin
        owner_any = 1'b1;
      end
      if ((!slot_owned[s] || slot_release[s]) && (!free_any || arrival_distance[s] < free_distance)) begin
        free_any = 1'b1;
        free_slot = 2'(s);
        free_distance = arrival_distance[s];
      end
    end
  end

  logic [SLOTS-1:0] slot_push;
  logic [SLOTS-1:0] slot_take;
  logic             narrow_push;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_take[s] = arrival_symbol && arrival_wide && !owner_any && free_any && free_slot == 2'(s);
      slot_push[s] = (arrival_symbol && arrival_wide && owner_hit[s]) || slot_take[s];
    end
  end

  assign narrow_push = arrival_marker || (arrival_symbol && slot_push == '0);

  // Pick the start of this clock. A slot head also keeps the 24-clock rule,
  // which only holds it after its context turns from narrow to wide. With one
  // stage unit it also waits for the unit, because a slot taken just after a
  // narrow start reaches its phase 12 to 15 clocks later. The phase then
  // passes unused.
  logic [4:0] narrow_head_ctx;
  logic       narrow_head_marker;
  logic       narrow_head_blocked;
  symbol_t    narrow_head_symbol;
  logic       narrow_head_used;

  assign narrow_head_used = narrow_count != '0;
  assign narrow_head_ctx = narrow_ctx[narrow_read_ptr];
  assign narrow_head_marker = narrow_marker[narrow_read_ptr];
  assign narrow_head_symbol = narrow_symbol[narrow_read_ptr];
  assign narrow_head_blocked = narrow_slot_ahead[narrow_read_ptr] != '0;

  logic [SLOTS-1:0] slot_issue;
  logic             slot_window;

  always_comb begin
    slot_window = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_issue[s] = slot_owned[s]
                   && frame_phase == 5'(s * SLOT_SPACING)
                   && slot_count[s] != '0
                   && slot_age[s][0] >= (slot_first[s] ? 4'(FIRST_WAIT) : 4'(LATER_WAIT))
                   && slot_narrow_ahead[s][0] == '0
                   && !recently_started(slot_owner[s], recent_ctx, recent_age)
                   && (FIRST_WAIT >= START_GAP || start_age >= GAP_BITS'(START_GAP));
      if (slot_owned[s] && phase_distance(frame_phase, s * SLOT_SPACING) < 5'(START_GAP)) begin
        slot_window = 1'b1;
      end
    end
  end

  // Issue the narrow head uncancelled while every slot is owned and its
  // context owns none, because no narrow start fits between the phases then
  logic [SLOTS-1:0] slot_held;
  logic [SLOTS-1:0] head_holds;
  logic             head_uncancelled;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_held[s] = slot_owned[s] && !slot_release[s];
      head_holds[s] = slot_held[s] && slot_owner[s] == narrow_head_ctx;
    end
  end

  assign head_uncancelled = slot_held == '1 && head_holds == '0;

  logic narrow_issue;
  logic uncancelled_issue;
  logic marker_issue;
  logic start_select;
  logic narrow_select;

  assign narrow_issue = narrow_head_used
                     && !narrow_head_marker
                     && !narrow_head_blocked
                     && !head_uncancelled
                     && start_age >= GAP_BITS'(START_GAP)
                     && !slot_window
                     && !recently_started(narrow_head_ctx, recent_ctx, recent_age);
  assign uncancelled_issue = narrow_head_used
                          && !narrow_head_marker
                          && head_uncancelled
                          && slot_issue == '0;
  assign marker_issue = narrow_head_used
                     && narrow_head_marker
                     && !narrow_head_blocked
                     && slot_issue == '0;
  assign start_select = narrow_issue || slot_issue != '0;
  assign narrow_select = narrow_issue || uncancelled_issue;

  logic    narrow_pop;
  logic    slot_pop_any;
  logic [4:0] slot_pop_ctx;
  symbol_t slot_pop_symbol;

  assign narrow_pop = narrow_select || marker_issue;

  always_comb begin
    slot_pop_any = 1'b0;
    slot_pop_ctx = '0;
    slot_pop_symbol = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_issue[s]) begin
        slot_pop_any = 1'b1;
        slot_pop_ctx = slot_owner[s];
        slot_pop_symbol = slot_symbol[s][0];
      end
    end
  end

  // Count older entries of the context in the other queue. An entry waits
  // until those have issued, so each context keeps stream order across the
  // two queues. Waiting on every entry of the context there instead would
  // deadlock once a marker or a mode change put a younger one in the other
  // queue.
  logic [4:0] arrival_narrow_ahead;
  logic [COUNT_BITS-1:0] arrival_slot_ahead;

  always_comb begin
    arrival_narrow_ahead = '0;
    for (int i = 0; i < NARROW_DEPTH; i++) begin
      if (narrow_used[i] && narrow_ctx[i] == arrival_ctx) begin
        arrival_narrow_ahead = arrival_narrow_ahead + 5'd1;
      end
    end
    if (narrow_pop && narrow_head_ctx == arrival_ctx) begin
      arrival_narrow_ahead = arrival_narrow_ahead - 5'd1;
    end
  end

  always_comb begin
    arrival_slot_ahead = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (owner_hit[s]) begin
        arrival_slot_ahead = slot_count[s] - COUNT_BITS'(slot_issue[s]);
      end
    end
  end

  // Update the slot queues
  logic [COUNT_BITS-1:0] slot_count_next [SLOTS];
  symbol_t    slot_symbol_next [SLOTS][SLOT_DEPTH];
  logic [3:0] slot_age_next [SLOTS][SLOT_DEPTH];
  logic [4:0] slot_narrow_ahead_next [SLOTS][SLOT_DEPTH];
  logic [3:0] slot_age_counted [SLOTS][SLOT_DEPTH];
  logic [4:0] slot_ahead_counted [SLOTS][SLOT_DEPTH];
  logic [COUNT_BITS-1:0] slot_write_index [SLOTS];

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      // Age every entry and count down older narrow entries
      for (int e = 0; e < SLOT_DEPTH; e++) begin
        slot_age_counted[s][e] = slot_age[s][e];
        if (slot_age[s][e] != 4'(AGE_LIMIT)) begin
          slot_age_counted[s][e] = slot_age[s][e] + 4'd1;
        end
        slot_ahead_counted[s][e] = slot_narrow_ahead[s][e];
        if (narrow_pop && narrow_head_ctx == slot_owner[s] && slot_ahead_counted[s][e] != '0) begin
          slot_ahead_counted[s][e] = slot_ahead_counted[s][e] - 5'd1;
        end
      end

      // Shift down on an issue
      for (int e = 0; e < SLOT_DEPTH; e++) begin
        if (slot_issue[s] && e < SLOT_DEPTH - 1) begin
          slot_symbol_next[s][e] = slot_symbol[s][e + 1];
          slot_age_next[s][e] = slot_age_counted[s][e + 1];
          slot_narrow_ahead_next[s][e] = slot_ahead_counted[s][e + 1];
        end else begin
          slot_symbol_next[s][e] = slot_symbol[s][e];
          slot_age_next[s][e] = slot_age_counted[s][e];
          slot_narrow_ahead_next[s][e] = slot_ahead_counted[s][e];
        end
      end

      // Append the arriving symbol
      slot_write_index[s] = slot_count[s] - COUNT_BITS'(slot_issue[s]);
      for (int e = 0; e < SLOT_DEPTH; e++) begin
        if (slot_push[s] && slot_write_index[s] == COUNT_BITS'(e)) begin
          slot_symbol_next[s][e] = arrival_entry;
          slot_age_next[s][e] = 4'd1;
          slot_narrow_ahead_next[s][e] = arrival_narrow_ahead;
        end
      end

      slot_count_next[s] = slot_write_index[s] + COUNT_BITS'(slot_push[s]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_owned[s] <= 1'b0;
        slot_owner[s] <= '0;
        slot_first[s] <= 1'b0;
        slot_leaving[s] <= 1'b0;
        slot_count[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_count[s] <= slot_count_next[s];
        if (slot_take[s]) begin
          slot_owned[s] <= 1'b1;
          slot_owner[s] <= arrival_ctx;
          slot_first[s] <= 1'b1;
          slot_leaving[s] <= 1'b0;
        end else begin
          if (slot_release[s]) begin
            slot_owned[s] <= 1'b0;
            slot_leaving[s] <= 1'b0;
          end else if (slot_leave[s]) begin
            slot_leaving[s] <= 1'b1;
          end else if (slot_push[s]) begin
            slot_leaving[s] <= 1'b0;
          end
          if (slot_issue[s]) begin
            slot_first[s] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int e = 0; e < SLOT_DEPTH; e++) begin
        slot_symbol[s][e] <= slot_symbol_next[s][e];
        slot_age[s][e] <= slot_age_next[s][e];
        slot_narrow_ahead[s][e] <= slot_narrow_ahead_next[s][e];
      end
    end
  end

  // Update the narrow FIFO
  logic [4:0] narrow_count_next;

  assign narrow_count_next = narrow_count + {4'd0, narrow_push} - {4'd0, narrow_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      narrow_read_ptr <= '0;
      narrow_write_ptr <= '0;
      narrow_count <= '0;
      for (int i = 0; i < NARROW_DEPTH; i++) begin
        narrow_used[i] <= 1'b0;
      end
    end else begin
      narrow_count <= narrow_count_next;
      if (narrow_pop) begin
        narrow_read_ptr <= narrow_read_ptr + 4'd1;
        narrow_used[narrow_read_ptr] <= 1'b0;
      end
      if (narrow_push) begin
        narrow_write_ptr <= narrow_write_ptr + 4'd1;
        narrow_used[narrow_write_ptr] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NARROW_DEPTH; i++) begin
      if (narrow_push && narrow_write_ptr == 4'(i)) begin
        narrow_marker[i] <= arrival_marker;
        narrow_ctx[i] <= arrival_ctx;
        narrow_symbol[i] <= arrival_marker ? '0 : arrival_entry;
        narrow_slot_ahead[i] <= arrival_slot_ahead;
      end else if (slot_pop_any && narrow_ctx[i] == slot_pop_ctx && narrow_slot_ahead[i] != '0) begin
        narrow_slot_ahead[i] <= narrow_slot_ahead[i] - COUNT_BITS'(1);
      end
    end
  end

  // Apply settings and clears
  logic [4:0] select_ctx;
  symbol_t    select_symbol;

  assign select_ctx = narrow_select ? narrow_head_ctx : slot_pop_ctx;
  assign select_symbol = narrow_select ? narrow_head_symbol : slot_pop_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        context_const[c] <= '0;
        context_step[c] <= '0;
        context_wide[c] <= 1'b0;
        clear_pending[c] <= 1'b1;
        clear_carry[c] <= 1'b0;
      end
    end else begin
      if (uncancelled_issue && select_symbol.clear) begin
        clear_carry[select_ctx] <= 1'b1;
      end
      if (start_select) begin
        clear_carry[select_ctx] <= 1'b0;
      end
      if (arrival_settings) begin
        context_const[arrival_ctx] <= arrival_data[24:22];
        context_step[arrival_ctx] <= arrival_data[21:19];
        context_wide[arrival_ctx] <= arrival_data[18];
      end
      if (arrival_clear) begin
        clear_pending[arrival_ctx] <= 1'b1;
      end
      if (arrival_symbol) begin
        clear_pending[arrival_ctx] <= 1'b0;
      end
    end
  end

  // Track recent starts. An uncancelled issue is no start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_age <= GAP_BITS'(START_GAP);
      for (int k = 0; k < RECENT; k++) begin
        recent_ctx[k] <= '0;
        recent_age[k] <= 5'(CONTEXT_GAP);
      end
    end else if (start_select) begin
      start_age <= GAP_BITS'(1);
      recent_ctx[0] <= select_ctx;
      recent_age[0] <= 5'd1;
      for (int k = 1; k < RECENT; k++) begin
        recent_ctx[k] <= recent_ctx[k-1];
        recent_age[k] <= (recent_age[k-1] == 5'(CONTEXT_GAP)) ? recent_age[k-1] : recent_age[k-1] + 5'd1;
      end
    end else begin
      if (start_age != GAP_BITS'(START_GAP)) begin
        start_age <= start_age + GAP_BITS'(1);
      end
      for (int k = 0; k < RECENT; k++) begin
        if (recent_age[k] != 5'(CONTEXT_GAP)) begin
          recent_age[k] <= recent_age[k] + 5'd1;
        end
      end
    end
  end

  // Register the issue. A start takes a clear carried by an uncancelled symbol
  // before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_start <= 1'b0;
      issue_marker <= 1'b0;
      issue_ctx <= '0;
      issue_clear <= 1'b0;
      issue_gap <= 1'b0;
      issue_i <= '0;
      issue_q <= '0;
      issue_const <= '0;
      issue_step <= '0;
    end else begin
      issue_valid <= start_select || uncancelled_issue;
      issue_start <= start_select;
      issue_marker <= marker_issue;
      if (start_select || uncancelled_issue) begin
        issue_ctx <= select_ctx;
        issue_clear <= select_symbol.clear || clear_carry[select_ctx];
        issue_gap <= select_symbol.gap;
        issue_i <= select_symbol.sample_i;
        issue_q <= select_symbol.sample_q;
        issue_const <= select_symbol.const_code;
        issue_step <= select_symbol.step;
      end else if (marker_issue) begin
        issue_ctx <= narrow_head_ctx;
        issue_clear <= 1'b0;
        issue_gap <= 1'b0;
        issue_i <= '0;
        issue_q <= '0;
        issue_const <= '0;
        issue_step <= '0;
      end
    end
  end

  // Keep room for two more words
  logic             ready_next;
  logic [SLOTS-1:0] slot_room;
  logic             narrow_room;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_room[s] = ROOM_BITS'(slot_count_next[s]) + ROOM_BITS'(accepted) < ROOM_BITS'(SLOT_DEPTH);
    end
  end

  assign narrow_room = {1'b0, narrow_count_next} + {5'd0, accepted} < 6'(NARROW_DEPTH);
  assign ready_next = narrow_room && slot_room == '1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_next;
    end
  end

  // Check the rules out of reset. The checks sample rst_n on the clock, which
  // the lint would otherwise report.
  /* verilator lint_off SYNCASYNCNET */

  // Keep every start at least the start spacing after the previous one. The
  // check reads the start counter rather than looking back over the window,
  // because a reset inside the window clears the stage unit and the counter.
  always_ff @(posedge clk) begin
    if (rst_n && start_select) begin
      assert (start_age >= GAP_BITS'(START_GAP));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      // Keep the 24-clock rule and forget no start that it still needs
      if (start_select) begin
        assert (!recently_started(select_ctx, recent_ctx, recent_age));
        assert (recent_age[RECENT-1] >= 5'(CONTEXT_GAP - START_GAP));
      end

      // Issue each slot at its phase after its wait, with the unit free
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_issue[s]) begin
          assert (frame_phase == 5'(s * SLOT_SPACING));
          assert (slot_age[s][0] >= (slot_first[s] ? 4'(FIRST_WAIT) : 4'(LATER_WAIT)));
          assert (start_age >= GAP_BITS'(START_GAP));
        end
        if (slot_push[s]) begin
          assert (slot_count[s] < COUNT_BITS'(SLOT_DEPTH) || slot_issue[s]);
        end
        if (slot_owned[s] && slot_count[s] == '0 && !context_wide[slot_owner[s]]) begin
          assert (slot_leaving[s]);
        end
      end

      // Start no narrow symbol within the window before an owned phase
      if (narrow_issue) begin
        for (int s = 0; s < SLOTS; s++) begin
          assert (!slot_owned[s] || phase_distance(frame_phase, s * SLOT_SPACING) >= 5'(START_GAP));
        end
      end

      // Issue uncancelled only while every slot is owned, by other contexts
      if (uncancelled_issue) begin
        for (int s = 0; s < SLOTS; s++) begin
          assert (slot_owned[s] && slot_owner[s] != narrow_head_ctx);
        end
      end

      // Hold a narrow head behind a slot queue only for the slot's owner
      if (narrow_head_used && narrow_head_blocked) begin
        assert (head_holds != '0);
      end

      if (narrow_push) begin
        assert (narrow_count < 5'(NARROW_DEPTH) || narrow_pop);
      end
      if (issue_valid) begin
        assert (!issue_marker);
      end
      if (issue_start) begin
        assert (issue_valid);
      end
    end
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
