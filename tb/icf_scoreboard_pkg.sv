// Top-level scoreboard
package icf_scoreboard_pkg;

  import icf_model_pkg::*;
  import icf_stimulus_pkg::*;

  localparam int ITEM_SYMBOL = 0;
  localparam int ITEM_SETTINGS = 1;
  localparam int ITEM_CLEAR = 2;

  // Settling times of the map queue, in clocks
  localparam int MAP_TIME = 16;
  localparam int DRAIN_TIME = 600;
  localparam int UNMAP_TIME = 16;

  // Windows around an interval switch, in clocks
  localparam int SWITCH_WINDOW = 64;
  localparam int SWITCH_JITTER = 8;
  localparam int QUIET_TIME = 160;
  localparam int HANG_TIME = 3000;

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
    longint values[int];
  endclass

  class icf_scoreboard;
    icf_context state[LANES][LANE_CONTEXTS];
    icf_item items[LANES][LANE_CONTEXTS][$];
    icf_route_model route;
    icf_stats_model stats[GLOBAL_CONTEXTS];
    icf_error_meter meter;

    // Routing uncertainty after map commands
    int uncertain_until[GLOBAL_CONTEXTS];
    int uncertain_lane[GLOBAL_CONTEXTS];
    int uncertain_context[GLOBAL_CONTEXTS];
    int map_deadline;

    // Core reset window and epoch
    bit in_reset;
    int ignore_until;
    int epoch_start;

    // Drops per input
    int certain_drops[4][$];
    int uncertain_drops[4][$];

    // Read-outs per stream
    icf_readout readouts[4][$];
    int cuts[GLOBAL_CONTEXTS][$];
    icf_readout open_readout[4];
    int switch_commands;
    bit automatic_used;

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
    bit wide_now[LANES][LANE_CONTEXTS];
    bit owner[LANES][LANE_CONTEXTS];
    int owner_phase[LANES][LANE_CONTEXTS];
    int owners[LANES];
    int owner_sent[LANES][LANE_CONTEXTS];
    int owner_first_serial[LANES][LANE_CONTEXTS];
    int lane_words[LANES][$];
    int slot_wait_low;
    int slot_wait_high;
    int slot_choices;
    int quiet_latency;
    int quiet_checked;
    int max_loop;
    int loops_seen;
    int rate_first[LANES];
    int rate_last[LANES];
    int rate_count[LANES];
    int rate_from;
    int rate_to;

    // Results
    int errors;
    int matched;
    int dropped_found;
    bit may_drop_now;
    bit trace;
    int sync_clocks;

    function new();
      route = new();
      meter = new();
      foreach (state[l, c]) state[l][c] = new();
      foreach (stats[g]) stats[g] = new();
      errors = 0;
      matched = 0;
      dropped_found = 0;
      max_loop = -1;
      loops_seen = 0;
      quiet_latency = -1;
      quiet_checked = 0;
      slot_wait_low = 0;
      slot_wait_high = 1000;
      slot_choices = 0;
      rate_from = 0;
      rate_to = 0;
      foreach (rate_count[l]) rate_count[l] = 0;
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
        owner_phase[l][c] = -1;
        last_context_decision[l][c] = -1000000;
      end
      foreach (owners[l]) begin
        owners[l] = 0;
        lane_words[l].delete();
        last_word_to_lane[l] = when;
        last_lane_decision[l] = -1000000;
      end
      for (int n = 0; n < 4; n++) begin
        certain_drops[n].delete();
        uncertain_drops[n].delete();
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
      end

      if (enable) begin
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
      bit uncertain;
      int l;
      int c;

      if (in_reset || when <= ignore_until) return;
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
      uncertain = (when < uncertain_until[g]);
      if (uncertain) begin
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
        item.cadence = (when - last_sent_of[g] == 27);
        item.behind = 0;
        foreach (items[l][c][i]) if (items[l][c][i].kind == ITEM_SYMBOL) item.behind = 1;
        last_sent_of[g] = when;

        // A wide context takes a slot with its first symbol
        if (wide_now[l][c] && !owner[l][c] && owners[l] < 3) begin
          owner[l][c] = 1;
          owner_phase[l][c] = -1;
          owner_sent[l][c] = when;
          owner_first_serial[l][c] = item.serial;
          owners[l]++;
        end
        item.slot = owner[l][c];
        item.quiet = item.quiet && !wide_now[l][c];
        if (place_of[g] >= 0 && place_of[g] != l * LANE_CONTEXTS + c) moved[g] = 1;
        place_of[g] = l * LANE_CONTEXTS + c;
      end else if (opcode == OP_SETTINGS) begin
        item.kind = ITEM_SETTINGS;
        item.constellation = word[20:18];
        item.step = word[17:15];
        item.wide = word[14];
        wide_now[l][c] = item.wide;
        if (!item.wide && owner[l][c]) begin
          owner[l][c] = 0;
          owners[l]--;
        end
      end else begin
        item.kind = ITEM_CLEAR;
      end
      last_word_to_lane[l] = when;
      lane_words[l].push_back(when);
      if (lane_words[l].size() > 64) void'(lane_words[l].pop_front());
      items[l][c].push_back(item);
    endfunction

    // Match one decision word against the model
    function void decision(int when, int stream, logic [39:0] word);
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
              drop(item.source_input, item.sent, 1);
              dropped_found++;
            end else begin
              trial = state[l][c].clone();
              result = trial.process(item.y_re, item.y_im, item.gap);
              expected = decision_field(result);
              if (expected == word[30:0]) begin
                state[l][c] = trial;
                found = 1;
              end else if (item.may_drop) begin
                if (trace) $display("TRACE context %0d symbol %0d sent at %0d skipped: expected %h, seen %h",
                                    g, item.serial, item.sent, expected, word[30:0]);
                drop(item.source_input, item.sent, 1);
                dropped_found++;
              end else begin
                fail($sformatf("clock %0d: context %0d (lane %0d context %0d) symbol %0d sent at %0d: expected %h, seen %h",
                               when, g, l, c, item.serial, item.sent, expected, word[30:0]));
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
      if (!result.gap) stats[g].add(when, result.power);
      if (item.serial >= 40) meter.add(state[l][c].constellation, item.y_re, item.y_im, result);
      check_timing(when, l, c, g, item);
    endfunction

    // Spacing, loop and calendar rules seen at the outputs
    function void check_timing(int when, int l, int c, int g, icf_item item);
      int spacing;
      int distance;
      int nearby;

      if (when - last_lane_decision[l] < 8) begin
        fail($sformatf("clock %0d: lane %0d decisions %0d clocks apart", when, l, when - last_lane_decision[l]));
      end
      if (when - last_context_decision[l][c] < 24) begin
        fail($sformatf("clock %0d: lane %0d context %0d decisions %0d clocks apart",
                       when, l, c, when - last_context_decision[l][c]));
      end

      // Loop of a slot owner on a steady 27-clock cadence
      if (item.slot) begin
        if (item.cadence && item.serial == serial_of_last(g) + 1 && item.serial > owner_first_serial[l][c]) begin
          spacing = when - last_decision_of[g];
          loops_seen++;
          if (spacing - 1 > max_loop) max_loop = spacing - 1;
          if (spacing != 27) begin
            fail($sformatf("clock %0d: context %0d symbol %0d loop %0d clocks, expected 26",
                           when, g, item.serial, spacing - 1));
          end
        end
        // A symbol queued behind older ones of its context after a mode change waits for them
        if (owner_phase[l][c] < 0) begin
          if (!item.behind) check_slot_choice(when, l, c);
          owner_phase[l][c] = when % 27;
        end
        else if (owner_phase[l][c] != when % 27) begin
          fail($sformatf("clock %0d: lane %0d context %0d left its issue phase", when, l, c));
          owner_phase[l][c] = when % 27;
        end
        for (int other = 0; other < LANE_CONTEXTS; other++) begin
          if (other != c && owner[l][other] && owner_phase[l][other] >= 0) begin
            distance = (owner_phase[l][other] - owner_phase[l][c] + 27) % 27;
            if (distance % 9 != 0 || distance == 0) begin
              fail($sformatf("clock %0d: lane %0d slots of contexts %0d and %0d are %0d clocks apart",
                             when, l, c, other, distance));
            end
          end
        end
      end else begin
        for (int other = 0; other < LANE_CONTEXTS; other++) begin
          if (owner[l][other] && owner_phase[l][other] >= 0) begin
            distance = (owner_phase[l][other] - when % 27 + 27) % 27;
            if (distance < 8) begin
              fail($sformatf("clock %0d: lane %0d narrow start %0d clocks before the slot of context %0d",
                             when, l, distance, other));
            end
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

      // Lane rate window
      if (when >= rate_from && when < rate_to) begin
        if (rate_count[l] == 0) rate_first[l] = when;
        rate_last[l] = when;
        rate_count[l]++;
      end

      last_lane_decision[l] = when;
      last_context_decision[l][c] = when;
      last_decision_of[g] = when;
      last_serial[g] = item.serial;
    endfunction

    // First symbol of a slot owner: it issues in the first free slot phase at least a fixed
    // time after it is sent. Only a symbol that no other word can delay on its way into the
    // lane, and whose earlier owners all show their phase, narrows that fixed time.
    function void check_slot_choice(int when, int l, int c);
      bit free_phase[27];
      int contended;
      int low;
      int high;
      int anchor;
      int previous;
      int sent;

      sent = owner_sent[l][c];
      contended = 0;
      for (int i = 0; i < lane_words[l].size(); i++) begin
        if (lane_words[l][i] >= sent - 3 && lane_words[l][i] <= sent) contended++;
      end
      if (contended > 1) return;
      anchor = when % 27;
      for (int other = 0; other < LANE_CONTEXTS; other++) begin
        if (other == c || !owner[l][other]) continue;
        if (owner_sent[l][other] >= sent - 4 && owner_sent[l][other] <= sent + 4) return;
        if (owner_sent[l][other] < sent && owner_phase[l][other] < 0) return;
        if (owner_phase[l][other] >= 0) anchor = owner_phase[l][other];
      end

      // Free phases are the three slots less those owned earlier
      foreach (free_phase[p]) free_phase[p] = ((p - anchor + 27) % 9 == 0);
      for (int other = 0; other < LANE_CONTEXTS; other++) begin
        if (other != c && owner[l][other] && owner_sent[l][other] < sent) free_phase[owner_phase[l][other]] = 0;
      end
      if (!free_phase[when % 27]) begin
        fail($sformatf("clock %0d: lane %0d context %0d took a slot that is not free", when, l, c));
        return;
      end
      previous = when - 1;
      while (!free_phase[previous % 27]) previous--;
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

    function int serial_of_last(int g);
      return last_serial[g];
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

      if (word[37:36] != stream || word[35:16] != 0) begin
        fail($sformatf("clock %0d: malformed status word %h on output %0d", when, word, stream));
      end
      if (readout.count != 32) begin
        fail($sformatf("clock %0d: status word on output %0d after %0d statistics words", when, stream, readout.count));
      end
      readout.status_time = when;
      readout.drops = word[15:0];
      readouts[stream].push_back(readout);
      open_readout[stream] = null;
    endfunction

    function void observe(int when, int stream, logic [39:0] word);
      case (word[39:38])
        OUT_DECISION: decision(when, stream, word);
        OUT_STATISTICS, OUT_STATUS: report_word(when, stream, word);
        default: fail($sformatf("clock %0d: output %0d word of kind 3: %h", when, stream, word));
      endcase
    endfunction

    // Count drops of one input in a window
    function int count_in(ref int times[$], input int from, input int to);
      int total;
      total = 0;
      foreach (times[i]) if (times[i] >= from && times[i] < to) total++;
      return total;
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

      // Status words against the drops around each switch
      for (int n = 0; n < 4; n++) begin
        previous_low = epoch_start;
        previous_high = epoch_start;
        for (int k = 0; k < readout_count; k++) begin
          readout = readouts[n][k];
          minimum = count_in(certain_drops[n], previous_high + 1, window_low[k]);
          maximum = count_in(certain_drops[n], previous_low, readout.status_time + 1)
                  + count_in(uncertain_drops[n], previous_low, readout.status_time + 1);
          if (minimum > 65535) minimum = 65535;
          if (maximum > 65535) maximum = 65535;
          if (readout.drops < minimum || readout.drops > maximum) begin
            fail($sformatf("clock %0d: input %0d status shows %0d drops, expected %0d to %0d",
                           readout.status_time, n, readout.drops, minimum, maximum));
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

      // The first wait of a slot owner is at least 12 clocks beyond a narrow symbol's
      if (slot_choices > 0) begin
        if (quiet_checked == 0) fail("slot choices seen but no idle-lane latency to compare them with");
        else if (slot_wait_high < quiet_latency + 8 || slot_wait_low > quiet_latency + 12) begin
          fail($sformatf("first slot wait of %0d to %0d clocks against %0d clocks into an idle lane",
                         slot_wait_low, slot_wait_high, quiet_latency));
        end
      end
    endfunction
  endclass

endpackage
