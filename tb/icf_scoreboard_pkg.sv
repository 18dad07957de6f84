// Top-level scoreboard
package icf_scoreboard_pkg;

  import icf_model_pkg::*;
  import icf_stimulus_pkg::*;

  localparam int ITEM_SYMBOL = 0;
  localparam int ITEM_SETTINGS = 1;
  localparam int ITEM_CLEAR = 2;

  // Settling times of the map queue, in clocks. A map that finds the queue idle and needs no
  // drain admits the new channel's words exactly MAP_ADMIT clocks after its word.
  localparam int MAP_ADMIT = 13;
  localparam int MAP_TIME = 16;
  localparam int DRAIN_TIME = 600;
  localparam int UNMAP_TIME = 16;

  // Windows around an interval switch, in clocks
  localparam int SWITCH_WINDOW = 64;
  localparam int SWITCH_JITTER = 8;
  localparam int QUIET_TIME = 160;
  localparam int HANG_TIME = 3000;

  // A change of slot ownership reaches the lane through the router and a release waits for
  // the slot queue, so the kind of a symbol is judged only where no change came this close
  localparam int SETTLE_TIME = 150;

  // Symbols outstanding in every lane that show a backlog
  localparam int BACKLOG = 4;

  // Clocks on either side of an uncancelled symbol in which its lane takes no other word
  localparam int LONE_TIME = 4;

  // Words into a lane are replayed over this many clocks. The router can hold 17 words of a lane
  // from before the window (four FIFOs of four entries and the lane's input register), so the
  // window must leave that many clocks to take them.
  localparam int REPLAY_TIME = 24;
  localparam int UNSEEN_WORDS = 17;

  // Symbols of a lane context, and of a whole lane, that a lane can hold with in_ready high
  localparam int ROOM_CONTEXT = 2;
  localparam int ROOM_LANE = 12;

  // Kinds of a decision that the calendar allows
  localparam int EITHER_KIND = -1;

  // Lane port records, kept by the bound lane check where the build has it
  int lane_port_checks = 0;
  int lane_port_errors = 0;
  int lane_symbols_taken = 0;
  int lane_markers_taken = 0;
  int lane_words_out = 0;
  int lane_reset_markers[$];
  int lane_ready_low[LANES][$];
  bit lane_ready_seen[LANES];
  int lane_reset_clocks[LANES];
  int lane_running_clocks[LANES];
  int lane_ready_rises[LANES];
  int lane_pending_kind[LANES][LANE_CONTEXTS][$];
  int lane_pending_time[LANES][LANE_CONTEXTS][$];

  function automatic void lane_port_fail(string message);
    lane_port_errors++;
    if (lane_port_errors <= 20) $display("ERROR %s", message);
  endfunction

  // Forget the words in flight at a reset, noting how long each marker had been in the lane
  function automatic void lane_port_reset(int lane, int now);
    for (int c = 0; c < LANE_CONTEXTS; c++) begin
      for (int i = 0; i < lane_pending_kind[lane][c].size(); i++) begin
        if (lane_pending_kind[lane][c][i] == LANE_MARKER) lane_reset_markers.push_back(now - lane_pending_time[lane][c][i]);
      end
      lane_pending_kind[lane][c].delete();
      lane_pending_time[lane][c].delete();
    end
    lane_ready_seen[lane] = 0;
  endfunction

  // One clock at a lane's ports, sampled at the edge
  function automatic void lane_port_clock(int lane, int now, logic reset_n, logic test_mode, logic in_valid,
                                          logic [31:0] in_data, logic in_ready, logic out_valid, logic [39:0] out_data);
    int c;
    int kind;
    int expected;
    int taken_at;

    // Judge the ports in reset from its second clock, because a simulation that starts from
    // random values sees no reset edge where the value was already low
    if (reset_n !== 1'b1) begin
      if (lane_reset_clocks[lane] > 0 && out_valid !== 1'b0) begin
        lane_port_fail($sformatf("clock %0d: lane %0d out_valid %b in reset", now, lane, out_valid));
      end
      if (lane_reset_clocks[lane] > 0 && in_ready !== 1'b0) begin
        lane_port_fail($sformatf("clock %0d: lane %0d in_ready %b in reset", now, lane, in_ready));
      end
      lane_reset_clocks[lane]++;
      lane_running_clocks[lane] = 0;
      lane_port_reset(lane, now);
      return;
    end
    lane_reset_clocks[lane] = 0;
    lane_running_clocks[lane]++;

    // The lane's two-flop synchronizer holds the reset for two clocks, and in_ready rises from
    // a register one clock later, so it is first seen high in the fourth clock after rst_n
    // rises. Test mode hands the reset straight through.
    if (!lane_ready_seen[lane] && lane_running_clocks[lane] <= 4) begin
      if ((in_ready === 1'b1) != (lane_running_clocks[lane] == (test_mode ? 2 : 4))) begin
        lane_port_fail($sformatf("clock %0d: lane %0d in_ready %b in the clock %0d after rst_n rose", now, lane, in_ready,
                                 lane_running_clocks[lane] - 1));
      end
      if (in_ready === 1'b1) lane_ready_rises[lane]++;
    end

    // Check the output first, because no word leaves in the clock it is taken
    if (out_valid !== 1'b0 && out_valid !== 1'b1) begin
      lane_port_fail($sformatf("clock %0d: lane %0d out_valid unknown", now, lane));
    end else if (out_valid) begin
      kind = out_data[39:38];
      c = out_data[35:31];
      lane_words_out++;
      if (out_data[37:36] != 0 || kind == 2) begin
        lane_port_fail($sformatf("clock %0d: lane %0d malformed word %h", now, lane, out_data));
      end else if (lane_pending_kind[lane][c].size() == 0) begin
        lane_port_fail($sformatf("clock %0d: lane %0d word %h of kind %0d for context %0d, which has no symbol or marker in the lane",
                                 now, lane, out_data, kind, c));
      end else begin
        expected = lane_pending_kind[lane][c].pop_front();
        taken_at = lane_pending_time[lane][c].pop_front();
        if ((kind == LANE_OUT_MARKER) != (expected == LANE_MARKER)) begin
          lane_port_fail($sformatf("clock %0d: lane %0d word %h of kind %0d for context %0d, whose next word is for the %s taken at clock %0d",
                                   now, lane, out_data, kind, c, (expected == LANE_MARKER) ? "marker" : "symbol", taken_at));
        end
        if (kind == LANE_OUT_MARKER && out_data[30:0] != 0) begin
          lane_port_fail($sformatf("clock %0d: lane %0d marker word %h with a field", now, lane, out_data));
        end
      end
    end

    // Record the words taken
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      kind = in_data[31:30];
      c = in_data[29:25];
      if (kind == LANE_SYMBOL || kind == LANE_MARKER) begin
        lane_pending_kind[lane][c].push_back(kind);
        lane_pending_time[lane][c].push_back(now);
        if (kind == LANE_SYMBOL) lane_symbols_taken++;
        else lane_markers_taken++;
      end
    end

    // Record in_ready low once it has risen after the reset
    if (in_ready === 1'b1) lane_ready_seen[lane] = 1;
    else if (lane_ready_seen[lane]) lane_ready_low[lane].push_back(now);
  endfunction

  // Flag words that never left a lane
  function automatic void lane_port_hang(int now, int limit);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int c = 0; c < LANE_CONTEXTS; c++) begin
        if (lane_pending_time[lane][c].size() > 0 && now - lane_pending_time[lane][c][0] > limit) begin
          lane_port_fail($sformatf("clock %0d: lane %0d context %0d %s taken at clock %0d has no word out",
                                   now, lane, c, (lane_pending_kind[lane][c][0] == LANE_MARKER) ? "marker" : "symbol",
                                   lane_pending_time[lane][c][0]));
          lane_pending_kind[lane][c].delete();
          lane_pending_time[lane][c].delete();
        end
      end
    end
  endfunction

  function automatic int lane_ready_low_between(int lane, int from, int to);
    int total;
    total = 0;
    for (int i = 0; i < lane_ready_low[lane].size(); i++) if (lane_ready_low[lane][i] >= from && lane_ready_low[lane][i] < to) total++;
    return total;
  endfunction

  function automatic int first_ready_low(int lane, int from, int to);
    for (int i = 0; i < lane_ready_low[lane].size(); i++) begin
      if (lane_ready_low[lane][i] >= from && lane_ready_low[lane][i] < to) return lane_ready_low[lane][i];
    end
    return -1;
  endfunction

  class icf_item;
    int kind;
    int g;
    int source_input;
    int sent;
    int serial;
    int y_re;
    int y_im;
    bit gap;
    bit may_drop;
    bit quiet;
    bit cadence;
    bit slot;
    bit behind;
    int constellation;
    int step;
    bit wide;
  endclass

  class icf_readout;
    int first_time;
    int status_time;
    int count;
    int drops;
    int uncancelled;
    longint values[int];
  endclass

  class icf_scoreboard;
    icf_context state[LANES][LANE_CONTEXTS];
    icf_item items[LANES][LANE_CONTEXTS][$];
    icf_route_model route;
    icf_stats_model stats[GLOBAL_CONTEXTS];
    icf_error_meter meter;

    // Calendar of the lane size under test
    int stage_units;
    int slots;
    int spacing;

    // Routing uncertainty after map commands
    int uncertain_until[GLOBAL_CONTEXTS];
    int uncertain_lane[GLOBAL_CONTEXTS];
    int uncertain_context[GLOBAL_CONTEXTS];
    int closed_until[GLOBAL_CONTEXTS];
    int leaving_until[GLOBAL_CONTEXTS];
    int leaving_lane[GLOBAL_CONTEXTS];
    int leaving_context[GLOBAL_CONTEXTS];
    int map_deadline;

    // Narrow settings that a drain writes behind the old owner's last word
    bit narrow_pending[LANES][LANE_CONTEXTS];
    int narrow_owner[LANES][LANE_CONTEXTS];
    int narrow_after[LANES][LANE_CONTEXTS];
    int drain_at[LANES][LANE_CONTEXTS];

    // Core reset window and epoch
    bit in_reset;
    int ignore_until;
    int epoch_start;

    // Drops per input and uncancelled decisions per output
    int certain_drops[4][$];
    int uncertain_drops[4][$];
    int uncancelled_times[4][$];

    // Read-outs per stream
    icf_readout readouts[4][$];
    int cuts[GLOBAL_CONTEXTS][$];
    icf_readout open_readout[4];
    int switch_commands;
    bit automatic_used;

    // Slot ownership as the inputs show it
    bit wide_now[LANES][LANE_CONTEXTS];
    bit owner[LANES][LANE_CONTEXTS];
    bit releasing[LANES][LANE_CONTEXTS];
    int owner_changed[LANES][LANE_CONTEXTS];
    int released_at[LANES][LANE_CONTEXTS];
    int slot_items[LANES][LANE_CONTEXTS];
    bit clean_take[LANES][LANE_CONTEXTS];
    int owners[LANES];
    int owners_changed[LANES];
    int last_release[LANES];
    int lane_changed[LANES];
    int free_from[LANES];
    int free_input[LANES];
    bit free_decided[LANES];
    int free_word[LANES];
    int release_word_at[LANES][LANE_CONTEXTS];
    int release_word_input[LANES][LANE_CONTEXTS];
    int free_word_input[LANES];
    int release_heads[LANES];
    int last_candidate[LANES];
    int word_input;
    int lane_anchor[LANES];

    // Timing records
    int serial_of[GLOBAL_CONTEXTS];
    int last_word_to_lane[LANES];
    int last_lane_decision[LANES];
    int last_context_decision[LANES][LANE_CONTEXTS];
    int last_decision_of[GLOBAL_CONTEXTS];
    int last_sent_of[GLOBAL_CONTEXTS];
    int last_serial[GLOBAL_CONTEXTS];
    int place_of[GLOBAL_CONTEXTS];
    bit moved[GLOBAL_CONTEXTS];
    int owner_phase[LANES][LANE_CONTEXTS];
    int owner_sent[LANES][LANE_CONTEXTS];
    int owner_first_serial[LANES][LANE_CONTEXTS];
    int lane_words[LANES][$];
    int lane_word_input[LANES][$];
    bit lane_word_settled[LANES][$];
    int slot_wait_low;
    int slot_wait_high;
    int slot_choices;
    int quiet_latency;
    int quiet_checked;
    int uncancelled_latency[$];
    int max_loop;
    int loops_seen;
    int loops_of[GLOBAL_CONTEXTS];

    // Backlog window and lane rates
    bit record_rate;
    int outstanding[LANES];
    int waiting[LANES][LANE_CONTEXTS];
    int crowded_contexts[LANES];
    int crowded_at[LANES];
    int backlog_start;
    int backlog_end;
    int best_start;
    int best_end;
    int decision_times[LANES][$];

    // Results
    int errors;
    int matched;
    int dropped_found;
    int kind_seen[2];
    int kind_required[2];
    int kind_free;
    bit may_drop_now;
    bit trace;
    int sync_clocks;

    function new(int stage_units);
      this.stage_units = stage_units;
      slots = slot_count(stage_units);
      spacing = start_spacing(stage_units);
      route = new();
      meter = new();
      foreach (state[l, c]) state[l][c] = new();
      foreach (stats[g]) stats[g] = new();
      errors = 0;
      matched = 0;
      dropped_found = 0;
      kind_seen = '{0, 0};
      kind_required = '{0, 0};
      kind_free = 0;
      foreach (release_heads[l]) release_heads[l] = 0;
      max_loop = -1;
      loops_seen = 0;
      foreach (loops_of[g]) loops_of[g] = 0;
      quiet_latency = -1;
      quiet_checked = 0;
      slot_wait_low = 0;
      slot_wait_high = 1000;
      slot_choices = 0;
      record_rate = 0;
      backlog_start = -1;
      best_start = -1;
      best_end = -1;
      in_reset = 1;
      ignore_until = 0;
      sync_clocks = 2;
      start_epoch(0);
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 30) $display("ERROR %s", message);
      if (errors == 30) $display("ERROR further errors not printed");
    endfunction

    // Forget everything that a core reset clears
    function void start_epoch(int when);
      epoch_start = when;
      route.reset();
      map_deadline = when;
      foreach (uncertain_until[g]) begin
        uncertain_until[g] = when;
        closed_until[g] = when;
        leaving_until[g] = when;
        serial_of[g] = 0;
        last_decision_of[g] = -1000000;
        last_sent_of[g] = -1000000;
        last_serial[g] = -10;
        place_of[g] = -1;
        moved[g] = 0;
        stats[g].reset();
      end
      foreach (state[l, c]) begin
        state[l][c].reset();
        items[l][c].delete();
        wide_now[l][c] = 0;
        owner[l][c] = 0;
        releasing[l][c] = 0;
        owner_changed[l][c] = -1000000;
        released_at[l][c] = -1000000;
        slot_items[l][c] = 0;
        owner_phase[l][c] = -1;
        narrow_pending[l][c] = 0;
        drain_at[l][c] = -1;
        last_context_decision[l][c] = -1000000;
        waiting[l][c] = 0;
      end
      foreach (owners[l]) begin
        owners[l] = 0;
        owners_changed[l] = -1000000;
        last_release[l] = -1000000;
        lane_changed[l] = -1000000;
        free_from[l] = -1000000;
        free_input[l] = -1;
        free_decided[l] = 0;
        last_candidate[l] = -1000000;
        lane_anchor[l] = -1;
        outstanding[l] = 0;
        crowded_contexts[l] = 0;
        crowded_at[l] = -1000000;
        lane_words[l].delete();
        lane_word_input[l].delete();
        lane_word_settled[l].delete();
        last_word_to_lane[l] = when;
        last_lane_decision[l] = -1000000;
      end
      for (int n = 0; n < 4; n++) begin
        certain_drops[n].delete();
        uncertain_drops[n].delete();
        uncancelled_times[n].delete();
        readouts[n].delete();
        open_readout[n] = null;
      end
      switch_commands = 0;
      automatic_used = 0;
    endfunction

    // Core reset asserted in the clock after this one
    function void core_reset(int when);
      check_epoch(0);
      for (int l = 0; l < LANES; l++) begin
        for (int c = 0; c < LANE_CONTEXTS; c++) begin
          items[l][c].delete();
        end
      end
      in_reset = 1;
      start_epoch(when);
    endfunction

    // Words sampled while the synchronizer still holds the reset are ignored
    function void core_release(int when);
      ignore_until = when + sync_clocks;
      in_reset = 0;
      start_epoch(when + sync_clocks);
    endfunction

    function void drop(int source_input, int when, bit certain);
      if (certain) certain_drops[source_input].push_back(when);
      else uncertain_drops[source_input].push_back(when);
    endfunction

    // Slot ownership changes
    function void take_slot(int l, int c, int when, int serial, bit cadence);
      bit again;
      again = cadence && (released_at[l][c] > when - 2 * FRAME) && (owners[l] == slots - 1) && (owner_phase[l][c] >= 0);
      clean_take[l][c] = (last_release[l] < when);
      for (int other = 0; other < LANE_CONTEXTS; other++) if (releasing[l][other]) clean_take[l][c] = 0;
      owner[l][c] = 1;
      owners[l]++;
      owner_changed[l][c] = when;
      owners_changed[l] = when;
      lane_changed[l] = when;

      // A channel that takes its slot back between two of its symbols keeps its phase and loop
      if (!again) begin
        owner_phase[l][c] = -1;
        owner_sent[l][c] = when;
        owner_first_serial[l][c] = serial;
      end
    endfunction

    function void finish_release(int l, int c, int when);
      owner[l][c] = 0;
      releasing[l][c] = 0;
      owners[l]--;
      owner_changed[l][c] = when;
      released_at[l][c] = when;
      owners_changed[l] = when;
      last_release[l] = when;
      lane_changed[l] = when;
    endfunction

    // A release completes once the owner's slot queue is empty. A word that releases an empty
    // queue frees the slot before any later word of its input reaches the lane.
    function void start_release(int l, int c, int when);
      if (!owner[l][c]) return;
      owner_changed[l][c] = when;
      lane_changed[l] = when;
      release_word_at[l][c] = when;
      release_word_input[l][c] = word_input;
      if (slot_items[l][c] == 0) begin
        finish_release(l, c, when);
        free_from[l] = when;
        free_input[l] = word_input;
        free_decided[l] = 0;
      end else begin
        releasing[l][c] = 1;
      end
    endfunction

    function void slot_item_done(int l, int c, int when);
      slot_items[l][c]--;
      if (releasing[l][c] && slot_items[l][c] == 0) begin
        finish_release(l, c, when);
        free_from[l] = when;
        free_word[l] = release_word_at[l][c];
        free_word_input[l] = release_word_input[l][c];
        free_decided[l] = 1;
      end
    endfunction

    // A drain writes a narrow settings word and a marker behind the old owner's words, so the
    // place turns narrow once its owner is unmapped
    function void drain_place(int l, int c, int old_owner, int when, int unmapped_at);
      narrow_pending[l][c] = 1;
      narrow_owner[l][c] = old_owner;
      narrow_after[l][c] = unmapped_at;
      drain_at[l][c] = unmapped_at;
    endfunction

    function void apply_drains(int l, int when);
      int saved_input;
      saved_input = word_input;
      word_input = -1;
      for (int c = 0; c < LANE_CONTEXTS; c++) begin
        if (drain_at[l][c] < 0 || drain_at[l][c] > when) continue;
        wide_now[l][c] = 0;
        start_release(l, c, drain_at[l][c]);
        drain_at[l][c] = -1;
      end
      word_input = saved_input;
    endfunction

    // Apply one map command to the routing model
    function void map_command(int when, logic [31:0] word);
      int g;
      bit enable;
      int target_lane;
      int target_context;
      int previous;
      int start;
      bit drain;
      g = word[25:19];
      enable = word[18];
      target_lane = word[17:16];
      target_context = word[15:11];
      previous = enable ? route.owner[target_lane][target_context] : -1;
      drain = route.valid[g] || (previous >= 0 && previous != g);
      start = (map_deadline > when) ? map_deadline : when;
      map_deadline = start + (drain ? DRAIN_TIME : MAP_TIME);

      // Words of the displaced owner may still pass until it is unmapped
      if (previous >= 0 && previous != g) begin
        uncertain_until[previous] = start + UNMAP_TIME;
        uncertain_lane[previous] = target_lane;
        uncertain_context[previous] = target_context;
        drain_place(target_lane, target_context, previous, start, start + UNMAP_TIME);
      end
      // Words of a moving context may still reach its old place until it is unmapped
      if (route.valid[g]) begin
        drain_place(route.lane[g], route.lane_context[g], g, start, start + UNMAP_TIME);
        leaving_until[g] = start + UNMAP_TIME;
        leaving_lane[g] = route.lane[g];
        leaving_context[g] = route.lane_context[g];
      end

      if (enable && !drain && start == when) begin
        closed_until[g] = when + MAP_ADMIT;
      end else if (enable) begin
        uncertain_until[g] = map_deadline;
        uncertain_lane[g] = target_lane;
        uncertain_context[g] = target_context;
      end else if (route.valid[g]) begin
        uncertain_until[g] = start + UNMAP_TIME;
        uncertain_lane[g] = route.lane[g];
        uncertain_context[g] = route.lane_context[g];
      end
      route.map(g, enable, target_lane, target_context);
    endfunction

    function void statistics_command(int when, logic [31:0] word);
      if (word[25]) switch_commands++;
      if (word[24]) automatic_used = 1;
    endfunction

    // Take one word presented at an input
    function void send(int when, int source_input, logic [31:0] word);
      int kind;
      int g;
      int opcode;
      icf_item item;
      icf_item narrow;
      bit uncertain;
      int l;
      int c;

      if (in_reset || when <= ignore_until) return;
      word_input = source_input;
      opcode = 0;
      kind = word[31:30];
      if (kind >= 2) begin
        drop(source_input, when, 1);
        return;
      end

      // Configuration words
      if (kind == KIND_CONFIG) begin
        opcode = word[29:26];
        case (opcode)
          OP_MAP: begin
            map_command(when, word);
            return;
          end
          OP_STATS: begin
            statistics_command(when, word);
            return;
          end
          OP_SETTINGS, OP_CLEAR: ;
          default: begin
            drop(source_input, when, 1);
            return;
          end
        endcase
      end

      // Route symbols, settings and clears
      g = source_input * 32 + ((kind == KIND_SYMBOL) ? int'(word[29:25]) : int'(word[25:21]));
      if (when < closed_until[g]) begin
        drop(source_input, when, 1);
        return;
      end
      uncertain = (when < uncertain_until[g]);
      if (when < leaving_until[g]) begin
        l = leaving_lane[g];
        c = leaving_context[g];
        if (kind != KIND_SYMBOL) drop(source_input, when, 0);
      end else if (uncertain) begin
        l = uncertain_lane[g];
        c = uncertain_context[g];
        if (kind != KIND_SYMBOL) drop(source_input, when, 0);
      end else if (route.valid[g]) begin
        l = route.lane[g];
        c = route.lane_context[g];
      end else begin
        drop(source_input, when, 1);
        return;
      end

      apply_drains(l, when);

      // The drain's narrow settings go ahead of the first word that is not the old owner's
      if (narrow_pending[l][c] && (g != narrow_owner[l][c] || when >= narrow_after[l][c])) begin
        narrow = new();
        narrow.kind = ITEM_SETTINGS;
        narrow.g = -1;
        narrow.sent = when;
        narrow.constellation = 0;
        narrow.step = 0;
        narrow.wide = 0;
        items[l][c].push_back(narrow);
        narrow_pending[l][c] = 0;
      end

      item = new();
      item.g = g;
      item.source_input = source_input;
      item.sent = when;
      item.may_drop = uncertain || (kind == KIND_SYMBOL && may_drop_now);
      item.quiet = 0;
      item.cadence = 0;
      if (kind == KIND_SYMBOL) begin
        item.kind = ITEM_SYMBOL;
        item.y_re = sign_extend(word[23:12], 12);
        item.y_im = sign_extend(word[11:0], 12);
        item.gap = word[24];
        item.serial = serial_of[g]++;
        item.quiet = (when - last_word_to_lane[l] >= QUIET_TIME) && (owners[l] == 0)
                     && (when - epoch_start >= QUIET_TIME) && (when > map_deadline + QUIET_TIME);
        item.cadence = (when - last_sent_of[g] == FRAME);
        item.behind = 0;
        for (int i = 0; i < items[l][c].size(); i++) if (items[l][c][i].kind == ITEM_SYMBOL) item.behind = 1;
        last_sent_of[g] = when;

        // A wide symbol joins its releasing slot, or takes a free one if its context owns none
        if (wide_now[l][c] && !owner[l][c]) last_candidate[l] = when;
        if (wide_now[l][c]) begin
          if (owner[l][c] && releasing[l][c]) begin
            releasing[l][c] = 0;
            owner_changed[l][c] = when;
            lane_changed[l] = when;
          end else if (!owner[l][c] && owners[l] < slots) begin
            take_slot(l, c, when, item.serial, item.cadence);
          end
        end
        item.slot = wide_now[l][c] && owner[l][c] && !releasing[l][c];

        // A release waits only for slot symbols that must reach the lane
        if (item.slot && !item.may_drop) slot_items[l][c]++;
        item.quiet = item.quiet && !wide_now[l][c];
        count_waiting(l, c, 1, when);
        if (place_of[g] >= 0 && place_of[g] != l * LANE_CONTEXTS + c) moved[g] = 1;
        place_of[g] = l * LANE_CONTEXTS + c;
      end else if (opcode == OP_SETTINGS) begin
        item.kind = ITEM_SETTINGS;
        item.constellation = word[20:18];
        item.step = word[17:15];
        item.wide = word[14];
        wide_now[l][c] = item.wide;
        if (!item.wide) start_release(l, c, when);
      end else begin
        item.kind = ITEM_CLEAR;
        start_release(l, c, when);
      end
      last_word_to_lane[l] = when;
      lane_words[l].push_back(when);
      lane_word_input[l].push_back(source_input);
      lane_word_settled[l].push_back(item.kind == ITEM_SYMBOL && item.slot && owner_changed[l][c] < when - SETTLE_TIME);
      if (lane_words[l].size() > 64) begin
        void'(lane_words[l].pop_front());
        void'(lane_word_input[l].pop_front());
        void'(lane_word_settled[l].pop_front());
      end
      items[l][c].push_back(item);
    endfunction

    // A symbol that leaves no decision
    function void symbol_gone(int l, int c, icf_item item, int when);
      drop(item.source_input, item.sent, 1);
      dropped_found++;
      count_waiting(l, c, -1, when);
      if (item.slot && !item.may_drop) slot_item_done(l, c, when);
    endfunction

    // Count the symbols each lane context holds, and note the last clock in which one context
    // could fill its slot queue or the lane its narrow FIFO, either of which lowers in_ready
    function void count_waiting(int l, int c, int step, int when);
      if (crowded_contexts[l] > 0 || outstanding[l] > ROOM_LANE) crowded_at[l] = when;
      if (step > 0 && waiting[l][c] == ROOM_CONTEXT) crowded_contexts[l]++;
      if (step < 0 && waiting[l][c] == ROOM_CONTEXT + 1) crowded_contexts[l]--;
      waiting[l][c] += step;
      outstanding[l] += step;
      if (crowded_contexts[l] > 0 || outstanding[l] > ROOM_LANE) crowded_at[l] = when;
    endfunction

    // A word reaches the lane's scheduler a fixed time after it is sent where nothing can hold it
    // on the way: no map in progress, in_ready high, no word of another input in its clock, and no
    // backlog from the words before it when the lane takes one word a clock
    function bit word_on_time(int l, int sent, int source_input);
      int earlier;
      if (source_input < 0 || sent - REPLAY_TIME <= map_deadline || sent - REPLAY_TIME <= crowded_at[l]) return 0;
      if (lane_words[l].size() == 0 || lane_words[l][0] >= sent - REPLAY_TIME) return 0;
      earlier = 0;
      for (int i = lane_words[l].size() - 1; i >= 0 && lane_words[l][i] >= sent - REPLAY_TIME; i--) begin
        if (lane_words[l][i] > sent) continue;
        if (lane_words[l][i] == sent) begin
          if (lane_word_input[l][i] != source_input) return 0;
          continue;
        end
        earlier++;
        if (earlier > sent - lane_words[l][i]) return 0;
      end
      return earlier <= REPLAY_TIME - UNSEEN_WORDS;
    endfunction

    // A release word that met nothing on its way reaches the scheduler the idle-lane latency, less
    // one clock in the FIFO and the issue latency, after it is sent, and the release completes one
    // clock later at the latest. A symbol decided at least the idle-lane latency after the word
    // therefore issued after the release.
    function bit release_reached(int l, int when);
      return quiet_latency >= 0 && when >= free_word[l] + quiet_latency && word_on_time(l, free_word[l], free_word_input[l]);
    endfunction

    // Match one decision word against the model
    function void decision(int when, int stream, logic [39:0] word, bit uncancelled);
      int g;
      int l;
      int c;
      icf_item item;
      icf_context trial;
      decision_t result;
      logic [30:0] expected;
      bit found;

      g = word[37:31];
      l = stream;
      c = -1;
      apply_drains(l, when);
      for (int n = 0; n < LANE_CONTEXTS; n++) begin
        for (int i = 0; i < items[l][n].size(); i++) begin
          if (items[l][n][i].kind == ITEM_SYMBOL && items[l][n][i].g == g) begin
            c = n;
            break;
          end
        end
        if (c >= 0) break;
      end
      if (c < 0) begin
        fail($sformatf("clock %0d: decision on output %0d for context %0d with no symbol due: %h",
                       when, stream, g, word));
        return;
      end

      // Walk the context's words in stream order
      found = 0;
      while (items[l][c].size() > 0 && !found) begin
        item = items[l][c].pop_front();
        case (item.kind)
          ITEM_SETTINGS: state[l][c].apply_settings(item.constellation, item.step, item.wide);
          ITEM_CLEAR: state[l][c].apply_clear();
          default: begin
            if (item.g != g) begin
              if (!item.may_drop) begin
                fail($sformatf("clock %0d: decision of context %0d overtook symbol %0d of context %0d in lane %0d context %0d",
                               when, g, item.serial, item.g, l, c));
              end
              symbol_gone(l, c, item, when);
            end else begin
              trial = state[l][c].clone();
              if (uncancelled) result = trial.process_uncancelled(item.y_re, item.y_im, item.gap);
              else result = trial.process(item.y_re, item.y_im, item.gap);
              expected = decision_field(result);
              if (expected == word[30:0]) begin
                state[l][c] = trial;
                found = 1;
              end else if (item.may_drop) begin
                if (trace) $display("TRACE context %0d symbol %0d sent at %0d skipped: expected %h, seen %h",
                                    g, item.serial, item.sent, expected, word[30:0]);
                symbol_gone(l, c, item, when);
              end else begin
                fail($sformatf("clock %0d: context %0d (lane %0d context %0d) symbol %0d sent at %0d, %s: expected %h, seen %h",
                               when, g, l, c, item.serial, item.sent, kind_name(uncancelled), expected, word[30:0]));
                state[l][c] = trial;
                found = 1;
              end
            end
          end
        endcase
      end
      if (!found) begin
        fail($sformatf("clock %0d: decision on output %0d for context %0d matches no symbol: %h",
                       when, stream, g, word));
        return;
      end

      // A context that moved must finish at its old place first
      if (moved[g]) foreach (items[l2, c2]) begin
        if (l2 == l && c2 == c) continue;
        for (int i = 0; i < items[l2][c2].size(); i++) begin
          if (items[l2][c2][i].kind == ITEM_SYMBOL && items[l2][c2][i].g == g && !items[l2][c2][i].may_drop
              && items[l2][c2][i].sent < item.sent) begin
            fail($sformatf("clock %0d: context %0d symbol %0d overtook symbol %0d still due from lane %0d context %0d",
                           when, g, item.serial, items[l2][c2][i].serial, l2, c2));
            break;
          end
        end
      end

      matched++;
      count_waiting(l, c, -1, when);
      check_kind(when, l, c, g, item, uncancelled);
      if (item.slot && !item.may_drop) slot_item_done(l, c, when);
      if (!result.gap && !uncancelled) stats[g].add(when, result.power);
      if (record_rate) decision_times[l].push_back(when);
      if (uncancelled) begin
        uncancelled_times[stream].push_back(when);
        check_lone(when, l, item);
      end else begin
        if (item.serial >= 40) meter.add(state[l][c].constellation, item.y_re, item.y_im, result);
        check_timing(when, l, c, g, item);
      end
      last_decision_of[g] = when;
      last_serial[g] = item.serial;
    endfunction

    function string kind_name(bit uncancelled);
      if (uncancelled) return "uncancelled";
      return "cancelled";
    endfunction

    // Kind of a decision where the slot ownership was settled for the symbol's whole stay
    function void check_kind(int when, int l, int c, int g, icf_item item, bit uncancelled);
      int settled;
      int required;
      settled = item.sent - SETTLE_TIME;
      required = EITHER_KIND;
      // A symbol that issued after a release finds a free slot, unless a wide symbol of another
      // context reached the lane around it and took the slot. Decisions of both kinds leave a
      // fixed time after their issue, so one decided after the owner's last slot symbol issued
      // after it. The release word must have reached the lane by then, which it has if it was sent
      // well before the decision, or if it met nothing on its way. A word that releases an empty
      // queue is ahead of every later word of its input.
      if (owners[l] < slots && !owner[l][c] && owners_changed[l] == free_from[l]
          && (free_decided[l] ? when > free_from[l] && (when > free_word[l] + 20 || release_reached(l, when))
                                && last_candidate[l] < free_from[l] - 20
                              : item.sent > free_from[l] && item.source_input == free_input[l]
                                && last_candidate[l] < free_from[l] - 8)) required = 0;
      else if (owner[l][c] && owner_changed[l][c] < settled) required = 0;
      else if (owners[l] < slots && owners_changed[l] < settled) required = 0;
      else if (owners[l] == slots && !owner[l][c] && owners_changed[l] < settled && owner_changed[l][c] < settled) required = 1;

      // Count the symbols that reached the scheduler in the clock of an owner's last slot issue or
      // the clock before, which meet the release clock at the head of an empty narrow FIFO
      if (!item.slot && free_decided[l] && owners_changed[l] == free_from[l] && quiet_latency >= 0
          && free_from[l] - item.sent >= quiet_latency - 1 && free_from[l] - item.sent <= quiet_latency
          && word_on_time(l, item.sent, item.source_input)) release_heads[l]++;

      kind_seen[uncancelled]++;
      if (required == EITHER_KIND) kind_free++;
      else begin
        kind_required[required]++;
        if (required != uncancelled) begin
          fail($sformatf("clock %0d: context %0d (lane %0d context %0d) symbol %0d sent at %0d left %s, with %0d of %0d slots owned, %0d by its context",
                         when, g, l, c, item.serial, item.sent, kind_name(uncancelled), owners[l], slots, owner[l][c]));
        end
      end
    endfunction

    // An uncancelled symbol that meets no other word issues at once. A marker or a slot owner's
    // narrow symbol can hold the narrow FIFO, so only symbols well clear of a remap or a change
    // of ownership count.
    function void check_lone(int when, int l, icf_item item);
      int others;
      others = 0;
      for (int i = 0; i < lane_words[l].size(); i++) begin
        if (lane_words[l][i] >= item.sent - LONE_TIME && lane_words[l][i] <= item.sent + LONE_TIME && !lane_word_settled[l][i]) others++;
      end
      if (others == 1 && lane_changed[l] < item.sent - SETTLE_TIME && item.sent > map_deadline) begin
        uncancelled_latency.push_back(when - item.sent);
      end
    endfunction

    function bit on_slot_phase(int l, int when);
      if (stage_units == 1) return (when % FRAME == lane_anchor[l]);
      return ((when - lane_anchor[l]) % SLOT_SPACING == 0);
    endfunction

    // Spacing, loop and calendar rules seen at the outputs
    function void check_timing(int when, int l, int c, int g, icf_item item);
      int spacing_seen;
      int distance;
      int nearby;
      int phase;

      if (when - last_lane_decision[l] < spacing) begin
        fail($sformatf("clock %0d: lane %0d cancelled decisions %0d clocks apart", when, l, when - last_lane_decision[l]));
      end
      if (when - last_context_decision[l][c] < CONTEXT_SPACING) begin
        fail($sformatf("clock %0d: lane %0d context %0d cancelled decisions %0d clocks apart",
                       when, l, c, when - last_context_decision[l][c]));
      end

      // Loop of a slot owner on a steady 27-clock cadence
      if (item.slot) begin
        if (item.cadence && item.serial == last_serial[g] + 1 && item.serial > owner_first_serial[l][c]) begin
          spacing_seen = when - last_decision_of[g];
          loops_seen++;
          loops_of[g]++;
          if (spacing_seen - 1 > max_loop) max_loop = spacing_seen - 1;
          if (spacing_seen != FRAME) begin
            fail($sformatf("clock %0d: context %0d symbol %0d loop %0d clocks, expected 26",
                           when, g, item.serial, spacing_seen - 1));
          end
        end

        // Every slot issue of a lane falls on its slot phases
        if (lane_anchor[l] < 0) lane_anchor[l] = when % FRAME;
        else if (!on_slot_phase(l, when)) begin
          fail($sformatf("clock %0d: lane %0d context %0d issued at phase %0d, off the slot phases from %0d",
                         when, l, c, when % FRAME, lane_anchor[l]));
        end

        // A symbol queued behind older ones of its context after a mode change waits for them
        if (owner_phase[l][c] < 0) begin
          if (!item.behind && clean_take[l][c]) check_slot_choice(when, l, c);
          owner_phase[l][c] = when % FRAME;
        end
        else if (owner_phase[l][c] != when % FRAME) begin
          fail($sformatf("clock %0d: lane %0d context %0d left its issue phase", when, l, c));
          owner_phase[l][c] = when % FRAME;
        end
        for (int other = 0; other < LANE_CONTEXTS; other++) begin
          if (other != c && owner[l][other] && owner_phase[l][other] >= 0) begin
            distance = (owner_phase[l][other] - owner_phase[l][c] + FRAME) % FRAME;
            if (distance % SLOT_SPACING != 0 || distance == 0) begin
              fail($sformatf("clock %0d: lane %0d slots of contexts %0d and %0d are %0d clocks apart",
                             when, l, c, other, distance));
            end
          end
        end
      end else begin
        // No narrow start within a start spacing before a settled owner's phase. The owner's own
        // older narrow symbols also keep out of its phase once the take has reached the lane.
        for (int other = 0; other < LANE_CONTEXTS; other++) begin
          if (!owner[l][other]) continue;
          if (other == c ? owner_changed[l][other] >= when - 20 || releasing[l][other]
                         : owner_changed[l][other] >= item.sent - SETTLE_TIME) continue;
          phase = owner_phase[l][other];
          if (phase < 0 && stage_units == 1) phase = lane_anchor[l];
          if (phase < 0) continue;
          distance = (phase - when % FRAME + FRAME) % FRAME;
          if (distance < spacing) begin
            fail($sformatf("clock %0d: lane %0d narrow start %0d clocks before the slot of context %0d",
                           when, l, distance, other));
          end
        end
      end

      // Latency of a symbol into an idle lane, with no other word beside it
      nearby = 0;
      for (int i = 0; i < lane_words[l].size(); i++) begin
        if (lane_words[l][i] >= item.sent && lane_words[l][i] <= item.sent + 8) nearby++;
      end
      if (item.quiet && nearby == 1 && owners[l] == 0) begin
        quiet_checked++;
        if (quiet_latency < 0) quiet_latency = when - item.sent;
        else if (when - item.sent != quiet_latency) begin
          fail($sformatf("clock %0d: context %0d symbol %0d into an idle lane took %0d clocks, earlier %0d",
                         when, g, item.serial, when - item.sent, quiet_latency));
        end
      end

      last_lane_decision[l] = when;
      last_context_decision[l][c] = when;
    endfunction

    // First symbol of a slot owner: it issues in the first free slot phase at least a fixed
    // time after it is sent. Only a symbol that no other word can delay on its way into the
    // lane, and whose earlier owners all show their phase, narrows that fixed time.
    function void check_slot_choice(int when, int l, int c);
      bit free_phase[FRAME];
      int contended;
      int low;
      int high;
      int anchor;
      int previous;
      int sent;

      // With one stage unit a narrow start just before the take can hold the unit at the first
      // phase, which then passes unused
      if (stage_units == 1 && when - last_lane_decision[l] < spacing + FRAME) return;

      sent = owner_sent[l][c];
      contended = 0;
      for (int i = 0; i < lane_words[l].size(); i++) begin
        if (lane_words[l][i] >= sent - 3 && lane_words[l][i] <= sent) contended++;
      end
      if (contended > 1) return;
      anchor = (lane_anchor[l] >= 0) ? lane_anchor[l] : when % FRAME;
      for (int other = 0; other < LANE_CONTEXTS; other++) begin
        if (other == c || !owner[l][other]) continue;
        if (owner_sent[l][other] >= sent - 4 && owner_sent[l][other] <= sent + 4) return;
        if (owner_sent[l][other] < sent && owner_phase[l][other] < 0) return;
      end

      // Free phases are the lane's slots less those owned earlier
      foreach (free_phase[p]) begin
        if (stage_units == 1) free_phase[p] = (p == anchor);
        else free_phase[p] = ((p - anchor + FRAME) % SLOT_SPACING == 0);
      end
      for (int other = 0; other < LANE_CONTEXTS; other++) begin
        if (other != c && owner[l][other] && owner_sent[l][other] < sent) free_phase[owner_phase[l][other]] = 0;
      end
      if (!free_phase[when % FRAME]) begin
        fail($sformatf("clock %0d: lane %0d context %0d took a slot that is not free", when, l, c));
        return;
      end
      previous = when - 1;
      while (!free_phase[previous % FRAME]) previous--;
      low = (previous - sent + 1 > slot_wait_low) ? previous - sent + 1 : slot_wait_low;
      high = (when - sent < slot_wait_high) ? when - sent : slot_wait_high;
      slot_choices++;
      if (low > high) begin
        fail($sformatf("clock %0d: lane %0d context %0d sent at %0d issued %0d clocks after it was sent, outside the first slot wait of %0d to %0d clocks",
                       when, l, c, sent, when - sent, slot_wait_low, slot_wait_high));
        return;
      end
      slot_wait_low = low;
      slot_wait_high = high;
    endfunction

    // Longest run of clocks in which every lane holds a backlog
    function void backlog_tick(int now);
      bit every;
      every = 1;
      foreach (outstanding[l]) if (outstanding[l] < BACKLOG) every = 0;
      if (every) begin
        if (backlog_start < 0) backlog_start = now;
        backlog_end = now;
      end
      if ((!every || now < 0) && backlog_start >= 0) begin
        if (backlog_end - backlog_start > best_end - best_start) begin
          best_start = backlog_start;
          best_end = backlog_end;
        end
        backlog_start = -1;
      end
    endfunction

    // Decisions of one lane per second over the backlog window, in ksym/s
    function int lane_rate(int l, output int count);
      int first;
      int last;
      count = 0;
      for (int i = 0; i < decision_times[l].size(); i++) begin
        if (decision_times[l][i] < best_start || decision_times[l][i] > best_end) continue;
        if (count == 0) first = decision_times[l][i];
        last = decision_times[l][i];
        count++;
      end
      if (count < 2) return 0;
      return int'(longint'(count - 1) * 138240 / (last - first));
    endfunction

    // Statistics and status words
    function void report_word(int when, int stream, logic [39:0] word);
      icf_readout readout;
      int g;
      if (open_readout[stream] == null) begin
        open_readout[stream] = new();
        open_readout[stream].first_time = when;
        open_readout[stream].count = 0;
      end
      readout = open_readout[stream];

      if (word[39:38] == OUT_STATISTICS) begin
        g = word[37:31];
        if (g / 32 != stream) fail($sformatf("clock %0d: statistics word of context %0d on output %0d", when, g, stream));
        if (readout.values.exists(g)) fail($sformatf("clock %0d: context %0d read out twice", when, g));
        if (readout.count >= 32) fail($sformatf("clock %0d: output %0d read-out longer than 32 words", when, stream));
        readout.values[g] = word[30:0];
        readout.count++;
        return;
      end

      if (word[37:36] != stream || word[35:32] != 0) begin
        fail($sformatf("clock %0d: malformed status word %h on output %0d", when, word, stream));
      end
      if (readout.count != 32) begin
        fail($sformatf("clock %0d: status word on output %0d after %0d statistics words", when, stream, readout.count));
      end
      readout.status_time = when;
      readout.drops = word[15:0];
      readout.uncancelled = word[31:16];
      readouts[stream].push_back(readout);
      open_readout[stream] = null;
    endfunction

    function void observe(int when, int stream, logic [39:0] word);
      case (word[39:38])
        OUT_DECISION: decision(when, stream, word, 0);
        OUT_UNCANCELLED: decision(when, stream, word, 1);
        default: report_word(when, stream, word);
      endcase
    endfunction

    // Count events of one input or output in a window
    function int count_in(ref int times[$], input int from, input int to);
      int total;
      total = 0;
      foreach (times[i]) if (times[i] >= from && times[i] < to) total++;
      return total;
    endfunction

    function int saturated(int count);
      return (count > 65535) ? 65535 : count;
    endfunction

    // Check the read-outs of an epoch against the model
    function void check_epoch(bit final_check);
      int readout_count;
      int window_low[$];
      int window_high[$];
      int low;
      int high;
      int previous_low;
      int previous_high;
      int minimum;
      int maximum;
      icf_readout readout;

      readout_count = readouts[0].size();
      for (int n = 1; n < 4; n++) begin
        if (readouts[n].size() != readout_count) begin
          fail($sformatf("output %0d carried %0d read-outs, output 0 carried %0d", n, readouts[n].size(), readout_count));
          if (readouts[n].size() < readout_count) readout_count = readouts[n].size();
        end
      end
      for (int n = 0; n < 4; n++) begin
        if (final_check && open_readout[n] != null) fail($sformatf("output %0d read-out left unfinished", n));
      end
      if (final_check && !automatic_used && readout_count != switch_commands) begin
        fail($sformatf("%0d read-outs for %0d switch commands", readout_count, switch_commands));
      end
      if (automatic_used && readout_count < switch_commands) begin
        fail($sformatf("%0d read-outs for %0d switch commands", readout_count, switch_commands));
      end

      // Window of each interval switch
      for (int k = 0; k < readout_count; k++) begin
        high = readouts[0][k].first_time;
        for (int n = 1; n < 4; n++) if (readouts[n][k].first_time < high) high = readouts[n][k].first_time;
        window_low.push_back(high - SWITCH_WINDOW);
        window_high.push_back(high + 8);
      end

      // Find switch clocks for every context, near one common clock
      foreach (cuts[g]) begin
        cuts[g].delete();
        cuts[g].push_back(epoch_start);
      end
      for (int k = 0; k < readout_count; k++) begin
        if (!statistics_cuts(k, window_low[k], window_high[k])) return;
      end

      // Status words against the drops around each switch and the uncancelled decisions
      // counted a few clocks before they leave
      for (int n = 0; n < 4; n++) begin
        previous_low = epoch_start;
        previous_high = epoch_start;
        for (int k = 0; k < readout_count; k++) begin
          readout = readouts[n][k];
          minimum = saturated(count_in(certain_drops[n], previous_high + 1, window_low[k]));
          maximum = saturated(count_in(certain_drops[n], previous_low, readout.status_time + 1)
                              + count_in(uncertain_drops[n], previous_low, readout.status_time + 1));
          if (readout.drops < minimum || readout.drops > maximum) begin
            fail($sformatf("clock %0d: input %0d status shows %0d drops, expected %0d to %0d",
                           readout.status_time, n, readout.drops, minimum, maximum));
          end
          minimum = saturated(count_in(uncancelled_times[n], previous_high + 4, window_low[k]));
          maximum = saturated(count_in(uncancelled_times[n], previous_low, readout.status_time + 4));
          if (readout.uncancelled < minimum || readout.uncancelled > maximum) begin
            fail($sformatf("clock %0d: lane %0d status shows %0d uncancelled decisions, expected %0d to %0d",
                           readout.status_time, n, readout.uncancelled, minimum, maximum));
          end
          previous_low = window_low[k];
          previous_high = readout.status_time;
        end
      end
    endfunction

    // Switch clocks of each context that fit its sum, then a common clock within SWITCH_JITTER
    function bit statistics_cuts(int k, int low, int high);
      bit fits[GLOBAL_CONTEXTS][];
      int common[];
      bit earlier[longint];
      longint sum;
      longint seen;
      int found;
      int width;

      width = high - low + 1;
      common = new[width];
      foreach (common[i]) common[i] = 0;
      for (int g = 0; g < GLOBAL_CONTEXTS; g++) begin
        fits[g] = new[width];
        earlier.delete();
        for (int i = 0; i < cuts[g].size(); i++) earlier[stats[g].sum_before(cuts[g][i])] = 1;
        seen = readouts[g / 32][k].values[g];
        found = 0;
        for (int i = 0; i < width; i++) begin
          sum = stats[g].sum_before(low + i);
          fits[g][i] = 0;
          if (low + i <= cuts[g][0]) continue;
          foreach (earlier[previous]) begin
            if (((sum - previous > STATS_MAX) ? STATS_MAX : sum - previous) == seen) fits[g][i] = 1;
          end
          found += fits[g][i];
        end
        if (found == 0) begin
          fail($sformatf("clock %0d: read-out %0d context %0d: seen %0d, expected %0d for a switch at %0d",
                         readouts[g / 32][k].first_time, k, g, seen,
                         stats[g].between(cuts[g][0], high - 8), high - 8));
          return 0;
        end

        // Mark the common clocks this context allows
        for (int i = 0; i < width; i++) begin
          bit near;
          near = 0;
          for (int j = i - SWITCH_JITTER; j <= i + SWITCH_JITTER; j++) if (j >= 0 && j < width && fits[g][j]) near = 1;
          if (near) common[i]++;
        end
      end

      // Keep each context's clocks near a common clock
      found = 0;
      foreach (common[i]) if (common[i] == GLOBAL_CONTEXTS) found = 1;
      if (!found) begin
        fail($sformatf("clock %0d: read-out %0d has no common switch clock", readouts[0][k].first_time, k));
        return 0;
      end
      for (int g = 0; g < GLOBAL_CONTEXTS; g++) begin
        cuts[g].delete();
        for (int i = 0; i < width; i++) begin
          bit near;
          near = 0;
          for (int j = i - SWITCH_JITTER; j <= i + SWITCH_JITTER; j++) if (j >= 0 && j < width && common[j] == GLOBAL_CONTEXTS) near = 1;
          if (fits[g][i] && near) cuts[g].push_back(low + i);
        end
      end
      return 1;
    endfunction

    // Flag symbols that waited too long
    function void check_hang(int now);
      foreach (items[l, c]) begin
        for (int i = 0; i < items[l][c].size(); i++) begin
          if (items[l][c][i].kind == ITEM_SYMBOL && !items[l][c][i].may_drop
              && now - items[l][c][i].sent > HANG_TIME) begin
            fail($sformatf("clock %0d: context %0d symbol %0d sent at %0d has no decision",
                           now, items[l][c][i].g, items[l][c][i].serial, items[l][c][i].sent));
            items[l][c].delete();
            break;
          end
        end
      end
      lane_port_hang(now, HANG_TIME);
    endfunction

    function int open_readouts();
      int total;
      total = 0;
      foreach (open_readout[n]) if (open_readout[n] != null) total++;
      return total;
    endfunction

    function int pending();
      int total;
      total = 0;
      foreach (items[l, c]) begin
        for (int i = 0; i < items[l][c].size(); i++) begin
          if (items[l][c][i].kind == ITEM_SYMBOL && !items[l][c][i].may_drop) total++;
        end
      end
      return total;
    endfunction

    // Close the run
    function void finish();
      foreach (items[l, c]) begin
        for (int i = 0; i < items[l][c].size(); i++) begin
          if (items[l][c][i].kind != ITEM_SYMBOL) continue;
          if (items[l][c][i].may_drop) begin
            drop(items[l][c][i].source_input, items[l][c][i].sent, 1);
            dropped_found++;
          end else begin
            fail($sformatf("context %0d symbol %0d sent at %0d has no decision",
                           items[l][c][i].g, items[l][c][i].serial, items[l][c][i].sent));
          end
        end
        items[l][c].delete();
      end
      check_epoch(1);
      backlog_tick(-1);
      lane_port_hang(1 << 30, -1);

      // The first wait of a slot owner is at least 12 clocks beyond a narrow symbol's
      if (slot_choices > 0) begin
        if (quiet_checked == 0) fail("slot choices seen but no idle-lane latency to compare them with");
        else if (slot_wait_high < quiet_latency + 8 || slot_wait_low > quiet_latency + 12) begin
          fail($sformatf("first slot wait of %0d to %0d clocks against %0d clocks into an idle lane",
                         slot_wait_low, slot_wait_high, quiet_latency));
        end
      end

      // An uncancelled symbol alone in its lane issues with a narrow symbol's latency, or a
      // clock or two later behind a slot issue
      if (quiet_checked > 0) begin
        foreach (uncancelled_latency[i]) begin
          if (uncancelled_latency[i] < quiet_latency || uncancelled_latency[i] > quiet_latency + 2) begin
            fail($sformatf("uncancelled symbol alone in its lane took %0d clocks, against %0d into an idle lane",
                           uncancelled_latency[i], quiet_latency));
            break;
          end
        end
      end
    endfunction
  endclass

endpackage
