// Mawenzi-ICF top-level testbench
`timescale 1ns/1ps

module mawenzi_icf_tb;

  import icf_model_pkg::*;
  import icf_stimulus_pkg::*;
  import icf_scoreboard_pkg::*;

  localparam real CAP_PERIOD_NS = 9.765625;

  // The lanes take their size from the same define, 1 where a build leaves it out
`ifdef ICF_STAGE_UNITS
  localparam int STAGE_UNITS = `ICF_STAGE_UNITS;
`else
  localparam int STAGE_UNITS = 1;
`endif
  localparam int SLOTS = slot_count(STAGE_UNITS);
  localparam int SPACING = start_spacing(STAGE_UNITS);

  logic clk = 1'b0;
  logic cap_clk = 1'b0;
  logic rst_n = 1'b1;
  logic cap_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic eq_valid [4];
  logic [31:0] eq_data [4];
  logic dec_valid [4];
  logic [39:0] dec_data [4];
  logic [103:0] cap_in;
  logic [103:0] cap_out;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  mawenzi_icf dut (
    .clk(clk),
    .rst_n(rst_n),
    .eq0_valid(eq_valid[0]),
    .eq0_data(eq_data[0]),
    .eq1_valid(eq_valid[1]),
    .eq1_data(eq_data[1]),
    .eq2_valid(eq_valid[2]),
    .eq2_data(eq_data[2]),
    .eq3_valid(eq_valid[3]),
    .eq3_data(eq_data[3]),
    .dec0_valid(dec_valid[0]),
    .dec0_data(dec_data[0]),
    .dec1_valid(dec_valid[1]),
    .dec1_data(dec_data[1]),
    .dec2_valid(dec_valid[2]),
    .dec2_data(dec_data[2]),
    .dec3_valid(dec_valid[3]),
    .dec3_data(dec_data[3]),
    .cap_clk(cap_clk),
    .cap_rst_n(cap_rst_n),
    .cap_in(cap_in),
    .cap_out(cap_out),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  icf_scoreboard board;
  icf_channel_source source [GLOBAL_CONTEXTS];
  int constellation_of [GLOBAL_CONTEXTS];
  int step_of [GLOBAL_CONTEXTS];

  // Stimulus plan, keyed by clock * 4 + input
  logic [31:0] plan [int];
  bit core_reset_plan [int];
  bit cap_reset_plan [int];
  bit may_drop_window [int];
  string test_name;
  int seed;
  int stimulus_end;
  int cycle = 0;
  int cap_cycle = 0;
  bit core_checking = 0;
  bit cap_checking = 0;
  bit trace = 0;
  bit lanes_in_step = 0;
  int reset_quiet_until = 0;
  int bench_errors = 0;
  real period_ns;

  // Figures
  bit print_loop = 0;
  bit print_rate = 0;
  int automatic_from = -1;
  int automatic_to = -1;
  int longer_to = -1;
  int quiet_from = -1;
  int quiet_to = -1;
  int tie_count = 0;
  int ties_planned = 0;
  int steady_uncancelled = 0;
  int release_trials = 0;
  int loops_planned [GLOBAL_CONTEXTS];
  int ready_from = -1;
  bit [3:0] ready_lanes = 4'b1111;
  int ready_to = -1;

  function automatic void bench_fail(string message);
    bench_errors++;
    if (bench_errors <= 20) $display("ERROR %s", message);
  endfunction

  // Plan helpers
  function automatic bit is_free(int input_number, int at);
    return !plan.exists(at * 4 + input_number);
  endfunction

  function automatic void put(int input_number, int at, logic [31:0] word);
    if (!is_free(input_number, at)) bench_fail($sformatf("plan: input %0d clock %0d used twice", input_number, at));
    plan[at * 4 + input_number] = word;
    if (at > stimulus_end) stimulus_end = at;
  endfunction

  function automatic int put_free(int input_number, int at, logic [31:0] word);
    int slot;
    slot = at;
    while (!is_free(input_number, slot)) slot++;
    put(input_number, slot, word);
    return slot;
  endfunction

  function automatic void core_reset_pulse(int assert_at, int release_at);
    core_reset_plan[assert_at] = 0;
    core_reset_plan[release_at] = 1;
  endfunction

  function automatic void cap_reset_pulse(int assert_at, int release_at);
    cap_reset_plan[assert_at] = 0;
    cap_reset_plan[release_at] = 1;
  endfunction

  // Channel set-up
  function automatic void new_channel(int g, int constellation, int mode);
    real amplitude;
    real frequency;
    amplitude = real'($urandom_range(40, 140)) / 100.0 * real'(1 << half_spacing_log2(constellation));
    frequency = real'($urandom_range(0, 1000)) / 1000.0 - 0.5;
    source[g] = new(constellation, amplitude, frequency, 4, mode);
    constellation_of[g] = constellation;
  endfunction

  function automatic logic [31:0] next_symbol(int g);
    int y_re;
    int y_im;
    bit gap;
    source[g].next(y_re, y_im, gap);
    return symbol_word(g % 32, gap, y_re, y_im);
  endfunction

  function automatic void put_symbol(int g, int at);
    put(g / 32, at, next_symbol(g));
  endfunction

  function automatic int put_symbol_free(int g, int at);
    return put_free(g / 32, at, next_symbol(g));
  endfunction

  function automatic int put_settings(int g, int at, int constellation, int step, bit wide);
    step_of[g] = step;
    return put_free(g / 32, at, settings_word(g % 32, constellation, step, wide));
  endfunction

  // Map a list of contexts four commands at a time, returning the clock after they settle
  function automatic int put_maps(int at, int globals[$], int lanes[$], int contexts[$]);
    int slot;
    slot = at;
    for (int i = 0; i < globals.size(); i += 4) begin
      for (int n = 0; n < 4 && i + n < globals.size(); n++) begin
        put(n, slot, map_word(globals[i + n], 1, lanes[i + n], contexts[i + n]));
      end
      slot += 64;
    end
    return slot + 8;
  endfunction

  // Settings for a list of contexts, one word a clock so that no lane FIFO overflows
  function automatic int put_all_settings(int at, int globals[$], int mode, bit wide);
    int last;
    int constellation;
    last = at;
    foreach (globals[i]) begin
      constellation = $urandom_range(0, 7);
      new_channel(globals[i], constellation, mode);
      last = put_settings(globals[i], (last > at + i) ? last + 1 : at + i, constellation, $urandom_range(1, 4), wide);
    end
    return last + 1;
  endfunction

  // One narrow context per lane on the lane's own input, for the idle-lane latency
  function automatic void add_probes(ref int globals[$], ref int lanes[$], ref int contexts[$]);
    for (int l = 0; l < 4; l++) begin
      globals.push_back(l * 32 + 20);
      lanes.push_back(l);
      contexts.push_back(31);
    end
  endfunction

  function automatic int put_probe_symbols(int at);
    int probes[$];
    int slot;
    for (int l = 0; l < 4; l++) probes.push_back(l * 32 + 20);
    slot = put_all_settings(at, probes, 0, 0) + QUIET_TIME + 40;
    for (int l = 0; l < 4; l++) void'(put_symbol_free(l * 32 + 20, slot + 200 * l));
    return slot + 1000;
  endfunction

  function automatic void mark_may_drop(int from, int to);
    for (int t = from; t < to; t++) may_drop_window[t] = 1;
  endfunction

  // Statistics switch on input 0
  function automatic int put_switch(int at);
    return put_free(0, at, stats_word(1, 0, 0));
  endfunction

  // The reset synchronizers hold the core for two clocks, except in test mode
  function automatic int first_accepted(int release_at);
    return release_at + (test_mode ? 1 : 3);
  endfunction

  // Three wide channels per lane
  function automatic void plan_wide(string variant);
    int globals[$];
    int lanes[$];
    int contexts[$];
    int offset[4][3];
    int first_frame[4][3];
    int base[4];
    int start;
    int frames;
    int t;
    int g;
    bit clash;
    int used[4][27];
    int tries;
    string scenario[4];
    int clear_at[$];
    int switch_at[$];
    int sweep_at[$];
    int release_at[$];
    int wide[$];

    if (STAGE_UNITS == 1) begin
      plan_wide_single(variant);
      return;
    end
    if (!$value$plusargs("frames=%d", frames)) frames = 240;
    print_loop = 1;

    // Scenario of each lane
    if (variant == "wide_phases") scenario = '{"random", "phases", "together", "lockout"};
    else scenario = '{"random", "clear", "late", "sweep"};

    for (int l = 0; l < 4; l++) begin
      for (int j = 0; j < 3; j++) begin
        g = ((l + j + 1) % 4) * 32 + l;
        globals.push_back(g);
        lanes.push_back(l);
        contexts.push_back(j * 10 + $urandom_range(0, 9));
        first_frame[l][j] = 0;
        case (scenario[l])
          "phases": offset[l][j] = (j == 0) ? 0 : (j == 1) ? 1 : 26;
          "together": offset[l][j] = 0;
          "lockout", "sweep": offset[l][j] = (j == 0) ? 0 : (j == 1) ? $urandom_range(11, 15) : $urandom_range(0, 26);
          default: offset[l][j] = $urandom_range(0, 26);
        endcase
        if (scenario[l] == "late" && j == 2) first_frame[l][j] = frames / 3;
        if (scenario[l] == "lockout" && j == 2) first_frame[l][j] = 3;
      end
    end

    // Pick lane bases so that no input carries two words in one clock
    tries = 0;
    do begin
      clash = 0;
      foreach (used[n, p]) used[n][p] = 0;
      for (int l = 0; l < 4; l++) begin
        base[l] = $urandom_range(0, 26);
        for (int j = 0; j < 3; j++) begin
          if (scenario[l] == "sweep" && j == 2) continue;
          t = (base[l] + offset[l][j]) % 27;
          if (used[(l + j + 1) % 4][t]) clash = 1;
          used[(l + j + 1) % 4][t] = 1;
        end
      end
      tries++;
    end while (clash && tries < 10000);
    if (clash) bench_fail("plan: no clash-free lane bases");

    wide = globals;
    add_probes(globals, lanes, contexts);
    start = put_maps(first_accepted(8), globals, lanes, contexts);
    start = put_all_settings(start, wide, 1, 1);
    start = put_probe_symbols(start);

    for (int frame = 0; frame < frames; frame++) begin
      for (int l = 0; l < 4; l++) begin
        for (int j = 0; j < 3; j++) begin
          if (frame < first_frame[l][j]) continue;
          g = ((l + j + 1) % 4) * 32 + l;

          // Start the third channel beside two running ones at another phase every nine frames
          if (scenario[l] == "sweep" && j == 2) begin
            if (frame % 9 == 0) begin
              offset[l][j] = (7 * (frame / 9) + 1) % 27;
              while (used[(l + j + 1) % 4][(base[l] + offset[l][j]) % 27]) offset[l][j] = (offset[l][j] + 1) % 27;
              sweep_at.push_back(start + frame * 27);
            end
            if (frame % 9 == 8) release_at.push_back(start + frame * 27);
            if (frame % 9 == 0 || frame % 9 >= 7) continue;
          end

          t = start + frame * 27 + base[l] + offset[l][j];
          put_symbol(g, t);

          if (scenario[l] == "clear" && j == 1 && frame % 37 == 20) clear_at.push_back(t + 9);
          if (scenario[l] == "late" && j == 0 && frame >= frames / 2 && frame % (frames / 8) == 0) switch_at.push_back(t);
        end
      end
    end

    foreach (sweep_at[i]) begin
      g = ((3 + 2 + 1) % 4) * 32 + 3;
      void'(put_settings(g, sweep_at[i], constellation_of[g], step_of[g], 1));
    end
    foreach (release_at[i]) begin
      g = ((3 + 2 + 1) % 4) * 32 + 3;
      void'(put_settings(g, release_at[i], constellation_of[g], step_of[g], 0));
    end

    // Take one wide context of lane 2 to narrow and back twice, with the settings word right
    // ahead of a symbol but for the first return. The word goes in the last free clock before the
    // frame's own symbol, because a context may deliver only one symbol in any 27 clocks.
    foreach (switch_at[i]) begin
      g = ((2 + 0 + 1) % 4) * 32 + 2;
      t = (i == 1) ? switch_at[i] + 1 : switch_at[i] - 1;
      while (i != 1 && !is_free(g / 32, t)) t--;
      void'(put_settings(g, t, constellation_of[g], step_of[g], i % 2));
    end

    // Clear one wide context now and then, between its symbols
    foreach (clear_at[i]) begin
      g = ((1 + 1 + 1) % 4) * 32 + 1;
      void'(put_free(g / 32, clear_at[i], clear_word(g % 32)));
    end
    void'(put_switch(stimulus_end + 400));
  endfunction

  // One wide channel per lane, the lane's only slot. Words of the other three inputs meet the
  // channel's words at the lane in the same clock and leave uncancelled.
  function automatic void plan_wide_single(string variant);
    int globals[$];
    int lanes[$];
    int contexts[$];
    int channel[4];
    int second[4];
    int base[4];
    int offset[4];
    int wide[$];
    int narrow[$];
    int collision[4][4];
    int start;
    int frames;
    int restart_from;
    int t;
    int g;
    int phase;
    int round;
    int switch_at[$];
    int meet_lane[$];
    int meet_at[$];
    int meet_frame[$];
    bit clash;
    bit meets;
    logic [31:0] word;

    if (!$value$plusargs("frames=%d", frames)) frames = 240;
    print_loop = 1;
    meets = (variant == "wide_phases");

    // Channels and the contexts whose words meet them
    for (int l = 0; l < 4; l++) begin
      channel[l] = ((l + 1) % 4) * 32 + l;
      globals.push_back(channel[l]);
      lanes.push_back(l);
      contexts.push_back($urandom_range(0, 9));
      wide.push_back(channel[l]);
      second[l] = ((l + 2) % 4) * 32 + 4 + l;
      globals.push_back(second[l]);
      lanes.push_back(l);
      contexts.push_back(10 + l);
      for (int n = 0; n < 4; n++) begin
        if (n == (l + 1) % 4) continue;
        collision[l][n] = n * 32 + 12 + l;
        globals.push_back(collision[l][n]);
        lanes.push_back(l);
        contexts.push_back(20 + n);
        narrow.push_back(collision[l][n]);
      end
    end
    if (variant == "wide_late") wide.push_back(second[2]);

    // Lane 0 at a random phase, lanes 1 to 3 at phases 0, 1 and 26 from a common one
    phase = $urandom_range(0, 26);
    base[1] = phase;
    base[2] = (phase + 1) % 27;
    base[3] = (phase + 26) % 27;
    do begin
      base[0] = $urandom_range(0, 26);
    end while (base[0] == base[1] || base[0] == base[2] || base[0] == base[3]);
    if (variant == "wide_late") begin
      do begin
        clash = 0;
        foreach (base[l]) base[l] = $urandom_range(0, 26);
        foreach (base[l]) for (int k = 0; k < l; k++) if (base[k] == base[l]) clash = 1;
      end while (clash);
    end
    foreach (offset[l]) offset[l] = 0;

    add_probes(globals, lanes, contexts);
    start = put_maps(first_accepted(8), globals, lanes, contexts);
    start = put_all_settings(start, wide, 1, 1);
    start = put_all_settings(start, narrow, 1, 0);
    start = put_probe_symbols(start);
    restart_from = frames / 3;

    for (int frame = 0; frame < frames; frame++) begin
      for (int l = 0; l < 4; l++) begin
        g = channel[l];
        round = (frame - restart_from) / 20;

        // Restart every channel at new phases, so that the lanes together meet all 27. The
        // channel skips two frames, going narrow in the first and wide in the second.
        if (meets && frame >= restart_from && round < 7) begin
          if ((frame - restart_from) % 20 == 0) begin
            void'(put_settings(g, start + frame * 27 + base[l] + offset[l], constellation_of[g], step_of[g], 0));
            continue;
          end
          if ((frame - restart_from) % 20 == 1) begin
            void'(put_settings(g, start + frame * 27 + base[l] + offset[l], constellation_of[g], step_of[g], 1));
            offset[l] = (phase + l + 4 * round - base[l] + 54) % 27;
            continue;
          end
        end

        // Restart lane 3's channel at another phase every nine frames
        if (!meets && l == 3) begin
          if (frame % 9 == 0) begin
            offset[l] = (7 * (frame / 9) + 1) % 27;
            void'(put_settings(g, start + frame * 27, constellation_of[g], step_of[g], 1));
          end
          if (frame % 9 == 8) void'(put_settings(g, start + frame * 27, constellation_of[g], step_of[g], 0));
          if (frame % 9 == 0 || frame % 9 >= 7) continue;
        end

        t = start + frame * 27 + base[l] + offset[l];
        if (!is_free(g / 32, t)) bench_fail($sformatf("plan: wide clash in lane %0d", l));
        put_symbol(g, t);

        // Leave the first symbol after a restart alone, so that its slot choice can be judged
        if (meets && frame >= 8 && !(frame >= restart_from && round < 7 && (frame - restart_from) % 20 == 2)) begin
          meet_lane.push_back(l);
          meet_at.push_back(t);
          meet_frame.push_back(frame);
        end

        // Clear lane 1's channel now and then, between its symbols
        if (!meets && l == 1 && frame % 37 == 20) void'(put_free(g / 32, t + 9, clear_word(g % 32)));

        // Lane 2's channel goes narrow and wide again beside a second one started late
        if (!meets && l == 2 && frame >= frames / 2 && frame % (frames / 8) == 0) switch_at.push_back(t);
      end
    end

    // Words of the other three inputs in the channel's clock, once it owns the slot
    foreach (meet_at[i]) begin
      for (int n = 0; n < 4; n++) begin
        if (n == (meet_lane[i] + 1) % 4) continue;
        g = collision[meet_lane[i]][n];
        case (meet_frame[i] % 3)
          0: word = next_symbol(g);
          1: word = settings_word(g % 32, constellation_of[g], step_of[g], 0);
          default: word = clear_word(g % 32);
        endcase
        void'(put_free(n, meet_at[i], word));
      end
    end

    // Second wide channel of lane 2 on a phase free on its input in every frame
    if (!meets) begin
      g = second[2];
      phase = 13;
      do begin
        clash = 0;
        for (int frame = frames / 3; frame < frames; frame++) if (!is_free(g / 32, start + frame * 27 + base[2] + phase)) clash = 1;
        if (clash) phase++;
      end while (clash && phase < 40);
      for (int frame = frames / 3; frame < frames; frame++) put_symbol(g, start + frame * 27 + base[2] + phase);
      foreach (switch_at[i]) begin
        g = channel[2];
        t = switch_at[i] - 1;
        while (!is_free(g / 32, t)) t--;
        void'(put_settings(g, t, constellation_of[g], step_of[g], i % 2));
      end
    end
    ready_from = start;
    ready_to = start + frames * 27;
    void'(put_switch(start + frames * 27 / 2));
    void'(put_switch(stimulus_end + 400));
  endfunction

  // Every slot of each lane owned by a running wide channel, beside narrow traffic and one more
  // wide channel, all of whose symbols leave uncancelled
  function automatic void plan_wide_narrow();
    int globals[$];
    int lanes[$];
    int contexts[$];
    int running[4][$];
    int offset[4][$];
    int extra[4];
    int extra_offset[4];
    int follower[4];
    int followers[$];
    int first_context[4] = '{26, 5, 13, 21};
    int trained[4];
    int narrow[$];
    int wide[$];
    int used[4][27];
    int base[4];
    int start;
    int first;
    int frames;
    int stop_frame;
    int release_frame;
    int end_frame;
    int t;
    int g;
    int input_number;
    int rotation;
    int tries;
    bit clash;

    if (!$value$plusargs("frames=%d", frames)) frames = 360;
    print_loop = 1;
    stop_frame = frames - 60;
    release_frame = frames - 50;
    end_frame = frames - 20;

    // Running channels on the inputs after the lane's own, and one more wide channel. The first
    // channels sit at lane contexts spread over the table, beside narrow contexts that get
    // settings words.
    for (int l = 0; l < 4; l++) begin
      for (int j = 0; j < SLOTS; j++) begin
        g = ((l + j + 1) % 4) * 32 + l;
        running[l].push_back(g);
        wide.push_back(g);
        globals.push_back(g);
        lanes.push_back(l);
        contexts.push_back((j == 0) ? first_context[l] : j * 10 + $urandom_range(0, 9));
      end
      extra[l] = ((l + 2) % 4) * 32 + 4 + l;
      wide.push_back(extra[l]);
      globals.push_back(extra[l]);
      lanes.push_back(l);
      contexts.push_back(30);
      follower[l] = ((l + 1) % 4) * 32 + 16 + l;
      followers.push_back(follower[l]);
      globals.push_back(follower[l]);
      lanes.push_back(l);
      contexts.push_back(29);
    end

    // Narrow contexts on the three inputs other than the first channel's
    for (int l = 0; l < 4; l++) begin
      for (int n = 0; n < 4; n++) begin
        if (n == (l + 1) % 4) continue;
        for (int m = 0; m < 2; m++) begin
          g = n * 32 + 8 + 2 * l + m;
          globals.push_back(g);
          lanes.push_back(l);
          contexts.push_back($urandom_range(0, 29));
          narrow.push_back(g);
        end
      end
      trained[l] = narrow[l * 6];
    end
    add_probes(globals, lanes, contexts);

    // Distinct lane contexts within each lane
    for (int l = 0; l < 4; l++) begin
      bit taken[int];
      taken.delete();
      foreach (globals[i]) begin
        if (lanes[i] != l) continue;
        while (taken.exists(contexts[i])) contexts[i] = (contexts[i] + 1) % 32;
        taken[contexts[i]] = 1;
      end
    end

    // Lane bases and slot offsets with no two running words on one input in one clock
    tries = 0;
    do begin
      clash = 0;
      foreach (used[n, p]) used[n][p] = 0;
      for (int l = 0; l < 4; l++) begin
        base[l] = $urandom_range(0, 26);
        offset[l].delete();
        for (int j = 0; j < SLOTS; j++) begin
          offset[l].push_back(9 * j + $urandom_range(0, 2));
          t = (base[l] + offset[l][j]) % 27;
          input_number = running[l][j] / 32;
          if (used[input_number][t]) clash = 1;
          used[input_number][t] = 1;
        end
      end
      tries++;
    end while (clash && tries < 10000);
    if (clash) bench_fail("plan: no clash-free lane bases");

    start = put_maps(first_accepted(8), globals, lanes, contexts);
    start = put_all_settings(start, wide, 1, 1);
    start = put_all_settings(start, narrow, 1, 0);
    start = put_all_settings(start, followers, 1, 0);
    start = put_probe_symbols(start);

    // Train one narrow context per lane while no slot is owned
    for (int k = 0; k < 30; k++) begin
      foreach (trained[l]) void'(put_symbol_free(trained[l], start + 30 * k + 3 * l));
    end
    start += 30 * 30 + 100;

    // Running channels first, so that their clocks are exact
    for (int frame = 0; frame < end_frame; frame++) begin
      for (int l = 0; l < 4; l++) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (j == 0 && frame >= release_frame - 2) continue;
          put_symbol(running[l][j], start + frame * 27 + base[l] + offset[l][j]);
        end
      end
    end

    // The extra channel on a phase free on its input from frame 8 on
    for (int l = 0; l < 4; l++) begin
      extra_offset[l] = 13;
      do begin
        clash = 0;
        for (int frame = 8; frame < end_frame; frame++) if (!is_free(extra[l] / 32, start + frame * 27 + base[l] + extra_offset[l])) clash = 1;
        if (clash) extra_offset[l]++;
      end while (clash && extra_offset[l] < 60);
      for (int frame = 8; frame < end_frame; frame++) begin
        put_symbol(extra[l], start + frame * 27 + base[l] + extra_offset[l]);
        if (frame >= 14 && frame < release_frame) steady_uncancelled++;
      end
    end

    for (int frame = 8; frame < stop_frame; frame++) begin
      for (int l = 0; l < 4; l++) begin
        t = start + frame * 27 + base[l] + offset[l][0];
        rotation = (frame / 4) % 3;
        case (frame % 4)
          // Words on the other three inputs in the first channel's clock, then a close pair
          0: begin
            for (int n = 0; n < 4; n++) begin
              if (n == (l + 1) % 4) continue;
              g = n * 32 + 8 + 2 * l + (frame / 4) % 2;
              void'(put_symbol_free(g, t));
            end
            g = narrow[l * 6 + rotation * 2 + 1];
            void'(put_symbol_free(g, t + 1));
            void'(put_symbol_free(g, t + 2));
            if (frame >= 14) steady_uncancelled += 5;
          end

          // Settings and clear right behind a symbol of the same context
          2: begin
            g = narrow[l * 6 + rotation * 2];
            t = put_symbol_free(g, t + 3);
            constellation_of[g] = $urandom_range(0, 7);
            source[g].constellation = constellation_of[g];
            if (frame % 8 == 2) void'(put_free(g / 32, t + 1, clear_word(g % 32)));
            void'(put_settings(g, t + 1, constellation_of[g], $urandom_range(0, 5), 0));
            if (frame % 8 == 6) void'(put_free(g / 32, t + 1, clear_word(g % 32)));
            if (frame >= 14) steady_uncancelled++;
          end

          // A lone symbol at a random phase, which can find a slot issue beside it
          3: begin
            void'(put_symbol_free(l * 32 + 20, t + $urandom_range(0, 26)));
            if (frame >= 14) steady_uncancelled++;
          end
          default: ;
        endcase
      end
    end

    // The first channel stops, released by a clear in lanes 0 and 2 and by a narrow settings
    // word in lanes 1 and 3 once its queue is empty, and the extra channel takes its slot with
    // its next symbol. A narrow symbol right behind the release word on the same input finds
    // the slot free.
    for (int l = 0; l < 4; l++) begin
      g = running[l][0];
      t = start + release_frame * 27 + base[l] + extra_offset[l] + 10;
      if (l % 2 == 0) t = put_free(g / 32, t, clear_word(g % 32));
      else t = put_settings(g, t, constellation_of[g], step_of[g], 0);
      void'(put_symbol_free(follower[l], t + 1));
      loops_planned[extra[l]] += end_frame - release_frame - 4;
    end

    // Every channel goes narrow, and the trained contexts are cancelled again, starting from
    // the clear they carried through their uncancelled symbols
    for (int l = 0; l < 4; l++) begin
      t = start + end_frame * 27;
      void'(put_settings(extra[l], t, constellation_of[extra[l]], step_of[extra[l]], 0));
      void'(put_settings(running[l][0], t + 1, constellation_of[running[l][0]], step_of[running[l][0]], 0));
      for (int j = 1; j < SLOTS; j++) void'(put_settings(running[l][j], t, constellation_of[running[l][j]], step_of[running[l][j]], 0));
      for (int k = 0; k < 10; k++) void'(put_symbol_free(trained[l], t + SETTLE_TIME + 100 + 30 * k + 3 * l));
    end
    ready_from = start + 8 * 27;
    ready_to = start + end_frame * 27;
    void'(put_switch(start + stop_frame * 27 / 2));
    void'(put_switch(stimulus_end + 400));
  endfunction

  // Slots handed over in every lane: a narrow channel turns wide, a wide one turns narrow while
  // another waits for its slot, and two pairs of lanes swap their wide channels by remaps. With
  // two stage units, two more channels in each lane keep the other slots owned.
  function automatic void plan_handover();
    int globals[$];
    int lanes[$];
    int contexts[$];
    int moving[4];
    int waiting[4];
    int background[4];
    int fillers[4][$];
    int wide[$];
    int narrow[$];
    int base[4];
    int used[4][27];
    int partner[4];
    int swap_at[4];
    int settle_at[4];
    int start;
    int frames;
    int t;
    int g;
    int tries;
    bit clash;

    if (!$value$plusargs("frames=%d", frames)) frames = 210;
    print_loop = 1;

    for (int l = 0; l < 4; l++) begin
      moving[l] = l * 32 + 1;
      waiting[l] = ((l + 1) % 4) * 32 + 2;
      background[l] = ((l + 2) % 4) * 32 + 3;
      globals.push_back(moving[l]);
      lanes.push_back(l);
      contexts.push_back(1);
      globals.push_back(waiting[l]);
      lanes.push_back(l);
      contexts.push_back(2);
      globals.push_back(background[l]);
      lanes.push_back(l);
      contexts.push_back(3);
      narrow.push_back(moving[l]);
      narrow.push_back(waiting[l]);
      narrow.push_back(background[l]);
      for (int k = 1; k < SLOTS; k++) begin
        g = ((l + k + 1) % 4) * 32 + 4 + k;
        fillers[l].push_back(g);
        wide.push_back(g);
        globals.push_back(g);
        lanes.push_back(l);
        contexts.push_back(4 + k);
      end
    end
    partner = '{1, 0, 3, 2};

    // Lane bases with no two channel words on one input in one clock
    tries = 0;
    do begin
      clash = 0;
      foreach (used[n, p]) used[n][p] = 0;
      foreach (base[l]) begin
        base[l] = $urandom_range(0, 26);
        used[moving[l] / 32][base[l]]++;
        used[waiting[l] / 32][(base[l] + 13) % 27]++;
        for (int k = 0; k < fillers[l].size(); k++) used[fillers[l][k] / 32][(base[l] + 9 * (k + 1) + 4) % 27]++;
      end
      foreach (used[n, p]) if (used[n][p] > 1) clash = 1;
      tries++;
    end while (clash && tries < 10000);
    if (clash) bench_fail("plan: no clash-free lane bases");

    add_probes(globals, lanes, contexts);
    start = put_maps(first_accepted(8), globals, lanes, contexts);
    start = put_all_settings(start, wide, 1, 1);
    start = put_all_settings(start, narrow, 1, 0);
    start = put_probe_symbols(start);

    // Fillers hold the slots that the handover leaves alone
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < fillers[l].size(); k++) begin
        for (int frame = 0; frame < frames; frame++) put_symbol(fillers[l][k], start + frame * 27 + base[l] + 9 * (k + 1) + 4);
      end
    end

    // Lanes 0 and 2 move their channels onto fresh contexts of lanes 1 and 3, where they wait
    // for the slot until lanes 1 and 3 move theirs the other way. Each moved channel turns wide
    // once its drain must be over.
    swap_at = '{start + 90 * 27 + 5, start + 140 * 27 + 5, start + 90 * 27 + 45 + DRAIN_TIME,
                start + 140 * 27 + 45 + DRAIN_TIME};

    // Channel words first, so that their clocks are exact. The moving channel sends in every
    // frame while it is wide and in every other frame while it is narrow, because with two
    // stage units and two slots owned a lane starts only one narrow symbol a frame. It sends
    // nothing in the clocks after its own map word, where a symbol may or may not still reach
    // its old place and so hold the old slot.
    for (int l = 0; l < 4; l++) begin
      for (int frame = 0; frame < frames; frame++) begin
        t = start + frame * 27 + base[l];
        if (t >= swap_at[l] - 2 && t <= swap_at[l] + UNMAP_TIME + 4) continue;
        if ((frame >= 10 && frame < 40) || (frame >= 70 && t < swap_at[l])
            || t > swap_at[l] + DRAIN_TIME + 80 || frame % 2 == 0) begin
          put_symbol(moving[l], t);
        end
      end
      for (int frame = 20; frame < 60; frame++) put_symbol(waiting[l], start + frame * 27 + base[l] + 13);
    end

    for (int l = 0; l < 4; l++) begin
      // The moving channel turns wide, narrow while the waiting channel takes its slot, and
      // wide again
      g = moving[l];
      void'(put_settings(g, start + 10 * 27 + base[l] - 1, constellation_of[g], step_of[g], 1));
      void'(put_settings(g, start + 40 * 27 + base[l] - 1, constellation_of[g], step_of[g], 0));
      void'(put_settings(g, start + 70 * 27 + base[l] - 1, constellation_of[g], step_of[g], 1));
      loops_planned[g] += (40 - 10 - 3) + (90 - 70 - 3);

      // The waiting channel from frame 20 and narrow and silent from frame 60
      g = waiting[l];
      void'(put_settings(g, start + 20 * 27 + base[l] + 12, constellation_of[g], step_of[g], 1));
      void'(put_settings(g, start + 60 * 27 + base[l] + 13, constellation_of[g], step_of[g], 0));
      loops_planned[g] += 60 - 40 - 3;

      // Narrow background every fourth frame
      for (int frame = 0; frame < frames; frame += 4) void'(put_symbol_free(background[l], start + frame * 27 + base[l] + 6));
    end

    // Remaps of the moving channels
    foreach (swap_at[l]) begin
      g = moving[l];
      t = put_free(l, swap_at[l], map_word(g, 1, partner[l], 20 + l));
      void'(put_settings(g, t + DRAIN_TIME + 20, constellation_of[g], step_of[g], 1));
      settle_at[l] = (l % 2 == 0) ? swap_at[partner[l]] : t + DRAIN_TIME + 20;
    end
    foreach (moving[l]) loops_planned[moving[l]] += (start + frames * 27 - settle_at[l]) / 27 - 3;

    // Every channel narrow at the end
    t = start + frames * 27;
    for (int l = 0; l < 4; l++) begin
      void'(put_settings(moving[l], t + l, constellation_of[moving[l]], step_of[moving[l]], 0));
      for (int k = 0; k < fillers[l].size(); k++) void'(put_settings(fillers[l][k], t + 4 + l, constellation_of[fillers[l][k]], step_of[fillers[l][k]], 0));
    end
    void'(put_switch(start + 80 * 27));
    void'(put_switch(stimulus_end + 400));
  endfunction

  // Thirty-two narrow contexts per lane at the lane rate, behind a backlog of a few symbols in
  // every lane, so that each lane starts a symbol as often as its calendar allows
  function automatic void plan_workload();
    int globals[$];
    int lanes[$];
    int contexts[$];
    int start;
    int steps;
    int backlog;
    int g;
    int t;

    if (!$value$plusargs("steps=%d", steps)) steps = 1500;
    if (!$value$plusargs("backlog=%d", backlog)) backlog = 8;
    print_rate = 1;
    board.record_rate = 1;

    for (int n = 0; n < 4; n++) begin
      for (int x = 0; x < 32; x++) begin
        globals.push_back(n * 32 + x);
        lanes.push_back((n + x) % 4);
        contexts.push_back(n * 8 + x / 4);
      end
    end
    start = put_maps(first_accepted(8), globals, lanes, contexts);
    start = put_all_settings(start, globals, 1, 0) + 40;

    // Input n serves lane (n + k) mod 4 at step k, so every lane gets one word a step. The
    // first steps come a clock apart and build the backlog, the others one start spacing apart.
    for (int k = 0; k < steps; k++) begin
      t = (k < backlog) ? start + k : start + backlog + SPACING * (k - backlog);
      for (int n = 0; n < 4; n++) begin
        g = n * 32 + k % 32;
        put_symbol(g, t);
      end
    end
    void'(put_switch(start + SPACING * (steps / 2) + 3));
    void'(put_switch(stimulus_end + 600));
  endfunction

  // Routing of all 128 contexts in mid-traffic, a remap and counted drops
  function automatic void plan_config();
    int globals[$];
    int lanes[$];
    int contexts[$];
    int start;
    int t;
    int g;
    int old_owner[2];
    int new_owner[2];
    int remap_at[2];
    int fill_lane[2];
    bit quiet_lane;
    int mapped_at[GLOBAL_CONTEXTS];
    int next_at[GLOBAL_CONTEXTS];
    int stop_at[GLOBAL_CONTEXTS];
    int end_at;

    foreach (mapped_at[g]) begin
      mapped_at[g] = -1;
      stop_at[g] = 1 << 30;
    end

    // First half routed before traffic
    for (int n = 0; n < 4; n++) begin
      for (int x = 0; x < 16; x++) begin
        globals.push_back(n * 32 + x);
        lanes.push_back((n + x) % 4);
        contexts.push_back(n * 8 + x / 4);
      end
    end
    start = put_maps(first_accepted(8), globals, lanes, contexts);
    start = put_all_settings(start, globals, 1, 0) + 40;
    foreach (globals[i]) begin
      mapped_at[globals[i]] = start;
      next_at[globals[i]] = start + $urandom_range(0, 511);
    end

    // Second half in packets of a map and a settings word on every input
    t = start + 300;
    for (int x = 16; x < 32; x++) begin
      for (int n = 0; n < 4; n++) begin
        g = n * 32 + x;
        put(n, t, map_word(g, 1, (n + x) % 4, n * 8 + x / 4));
        if (x > 16) begin
          new_channel(g - 1, $urandom_range(0, 7), 1);
          put(n, t + 1, settings_word((g - 1) % 32, constellation_of[g - 1], $urandom_range(1, 4), 0));
          mapped_at[g - 1] = t + 1;
          next_at[g - 1] = t + 60 + $urandom_range(0, 511);
        end
      end
      t += 64;
    end
    for (int n = 0; n < 4; n++) begin
      g = n * 32 + 31;
      new_channel(g, $urandom_range(0, 7), 1);
      put(n, t, settings_word(31, constellation_of[g], 2, 0));
      mapped_at[g] = t;
      next_at[g] = t + 60 + $urandom_range(0, 511);
    end

    // Remap a busy lane context to a context moved from another lane, with owners on two inputs
    old_owner = '{1 * 32 + 1, 3 * 32 + 6};
    new_owner = '{0 * 32 + 4, 2 * 32 + 9};
    remap_at = '{t + 3000, t + 4600};
    fill_lane = '{(old_owner[0] / 32 + old_owner[0] % 32) % 4, (new_owner[1] / 32 + new_owner[1] % 32) % 4};
    stop_at[new_owner[0]] = remap_at[0] - 800;
    stop_at[new_owner[1]] = remap_at[1] - 1;
    foreach (remap_at[r]) stop_at[old_owner[r]] = remap_at[r] + 4;
    end_at = remap_at[1] + 3000;

    // Background traffic at half the lane rate, one symbol per context every 1024 clocks with one
    // stage unit and every 512 with two, held back from a filled lane around its remap so that
    // only the fillers can overflow
    for (int now = start; now < end_at; now++) begin
      for (int n = 0; n < 4; n++) begin
        for (int x = 0; x < 32; x++) begin
          g = n * 32 + x;
          if (mapped_at[g] < 0 || now != next_at[g]) continue;
          quiet_lane = 0;
          foreach (remap_at[r]) begin
            if ((n + x) % 4 == fill_lane[r] && now > remap_at[r] - 300 && now < remap_at[r] + 400) quiet_lane = 1;
          end
          if (now < stop_at[g] && !quiet_lane) void'(put_symbol_free(g, now));
          next_at[g] = now + 32 * 2 * SPACING;
        end
      end
    end
    // Hold back the old owner's words in the first remap and the new owner's own in the second
    foreach (remap_at[r]) put_remap(old_owner[r], new_owner[r], remap_at[r], end_at, r == 1);

    // Words that must be dropped and counted
    t = end_at + 200;
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i <= n; i++) void'(put_free(n, t + 2 * i, {2'd2, 30'h1234567 + i}));
      void'(put_free(n, t + 10, {2'd3, 30'h0}));
      void'(put_free(n, t + 12, {2'd1, 4'd0, 26'h0}));
      void'(put_free(n, t + 14, {2'd1, 4'd9, 26'h3ff}));
    end
    foreach (old_owner[r]) begin
      g = old_owner[r];
      void'(put_free(g / 32, t + 20, symbol_word(g % 32, 0, 100, 100)));
      void'(put_free(g / 32, t + 22, settings_word(g % 32, 1, 1, 0)));
      void'(put_free(g / 32, t + 24, clear_word(g % 32)));
    end
    void'(put_switch(t + 600));

    // Unmap one context and count its later words
    put(3, t + 1200, map_word(3 * 32 + 9, 0, 0, 0));
    for (int i = 0; i < 5; i++) void'(put_free(3, t + 1900 + 3 * i, symbol_word(9, 0, 10 * i, 0)));
    void'(put_switch(t + 2600));

    // Cross-constellation corners just off the diagonal, each right after a clear
    put_corners(2 * 32 + 30, t + 3200);

    // Meet early products at the rounding tie on four contexts of every lane
    t = stimulus_end + 400;
    for (int n = 0; n < 4; n++) begin
      for (int x = 12; x < 16; x++) void'(put_rounding_ties(n * 32 + x, t + 2 * n + 10 * (x - 12), 16));
    end
    void'(put_switch(stimulus_end + 400));
  endfunction

  // Find an early product of stage unit 0 within two of the rounding tie of r15, in either part
  function automatic bit tie_ahead(icf_context state);
    longint product[2];
    for (int m = 0; m < STAGES / 2; m++) begin
      product[0] = longint'(state.k_re[m]) * state.bd_re[m] + longint'(state.k_im[m]) * state.bd_im[m];
      product[1] = longint'(state.k_re[m]) * state.bd_im[m] - longint'(state.k_im[m]) * state.bd_re[m];
      foreach (product[part]) begin
        if ((product[part] & 32767) >= 16382 && (product[part] & 32767) <= 16385) return 1;
      end
    end
    return 0;
  endfunction

  // Pick each symbol from random candidates so that its context then holds such a product, which
  // the next symbol of the context meets
  function automatic int put_rounding_ties(int g, int at, int ties);
    icf_context probe;
    icf_context trial;
    int slot;
    int y_re;
    int y_im;
    bit gap;

    // Clear the context at step code 0, whose large updates carry a changed product into the
    // coefficients
    new_channel(g, $urandom_range(0, 7), 1);
    slot = put_settings(g, at, constellation_of[g], 0, 0);
    slot = put_free(g / 32, slot + 1, clear_word(g % 32));
    probe = new();
    trial = new();
    probe.apply_settings(constellation_of[g], step_of[g], 0);

    // Search from the third symbol after the clear, because until then at most stage 1 holds a
    // coefficient. Twelve more symbols follow the last tie.
    for (int n = 0; n < ties + 14; n++) begin
      for (int attempt = 0; attempt < 4000; attempt++) begin
        source[g].next(y_re, y_im, gap);
        trial.copy_from(probe);
        void'(trial.process(y_re, y_im, gap));
        if (n < 2 || n >= ties + 2 || tie_ahead(trial)) break;
      end
      if (n >= 2 && n < ties + 2) begin
        ties_planned++;
        if (tie_ahead(trial)) tie_count++;
      end
      probe.copy_from(trial);
      slot = put_free(g / 32, slot + 5 * SPACING, symbol_word(g % 32, gap, y_re, y_im));
    end
    return slot;
  endfunction

  // Fill a lane from two other inputs until its queue is full, so that the words of the old owner
  // or of the new owner's old place wait in the router, then move the new owner onto the old
  // owner's lane context. A filler that still finds its router FIFO full may be dropped.
  function automatic void put_remap(int g_old, int g_new, int at, int traffic_end, bit fill_old_place);
    int lane;
    int old_context;
    int fill_lane;
    int filler;
    int g;
    int remap_at;
    int fill_inputs[$];

    lane = (g_old / 32 + g_old % 32) % 4;
    old_context = (g_old / 32) * 8 + (g_old % 32) / 4;
    fill_lane = fill_old_place ? (g_new / 32 + g_new % 32) % 4 : lane;
    for (int n = 0; n < 4; n++) if (n != g_old / 32 && n != g_new / 32) fill_inputs.push_back(n);
    for (int i = 0; i < 22; i++) begin
      filler = fill_inputs[i % 2];
      g = filler * 32 + ((fill_lane - filler + 4) % 4) + 4 * ((i / 2) % 4);
      void'(put_symbol_free(g, at - 46 + 2 * (i / 2)));
    end
    mark_may_drop(at - 46, at - 20);

    // Dense symbols of the context whose words must drain
    for (int w = at - 200; w < at - 2; w += 26) void'(put_symbol_free(fill_old_place ? g_new : g_old, w));
    void'(put_symbol_free(fill_old_place ? g_new : g_old, at - 2));
    remap_at = put_free(g_new / 32, at, map_word(g_new, 1, lane, old_context));
    void'(put_symbol_free(g_old, remap_at + 3));
    void'(put_symbol_free(g_old, remap_at + 40));
    void'(put_symbol_free(g_old, remap_at + 90));

    constellation_of[g_new] = (constellation_of[g_old] + 3) % 8;
    new_channel(g_new, constellation_of[g_new], 1);

    // The new owner's words while its old place drains can only be dropped
    if (fill_old_place) begin
      for (int w = remap_at + 40; w < remap_at + DRAIN_TIME - 40; w += 20) void'(put_symbol_free(g_new, w));
      void'(put_settings(g_new, remap_at + DRAIN_TIME + 20, constellation_of[g_new], 1, 0));
      void'(put_free(g_new / 32, remap_at + DRAIN_TIME + 30, clear_word(g_new % 32)));
    end

    // New owner's settings and clear repeated until the drain must be over
    else begin
      for (int w = remap_at + 20; w < remap_at + DRAIN_TIME + 40; w += 16) begin
        void'(put_free(g_new / 32, w, settings_word(g_new % 32, constellation_of[g_new], 1, 0)));
        void'(put_free(g_new / 32, w + 8, clear_word(g_new % 32)));
      end
    end
    for (int w = remap_at + DRAIN_TIME + 60; w < traffic_end; w += 64) void'(put_symbol_free(g_new, w));
  endfunction

  // Corners of 32-QAM and 128-QAM with |I| and |Q| one apart, sliced from a zero prediction
  function automatic void put_corners(int g, int at);
    int slot;
    int magnitudes[2] = '{1100, 2047};
    int constellations[2] = '{2, 4};
    slot = at;
    foreach (constellations[n]) begin
      slot = put_settings(g, slot, constellations[n], 1, 0) + 30;
      foreach (magnitudes[m]) begin
        for (int delta = -1; delta <= 1; delta++) begin
          for (int quadrant = 0; quadrant < 4; quadrant++) begin
            slot = put_free(g / 32, slot, clear_word(g % 32));
            slot = put_free(g / 32, slot + 1,
                            symbol_word(g % 32, 0, (quadrant[0] ? -1 : 1) * (magnitudes[m] + delta),
                                        (quadrant[1] ? -1 : 1) * magnitudes[m])) + 30;
          end
        end
      end
      slot = put_free(g / 32, slot, clear_word(g % 32));
      slot = put_free(g / 32, slot + 1, symbol_word(g % 32, 0, -2048, 2047)) + 30;
      slot = put_free(g / 32, slot, clear_word(g % 32));
      slot = put_free(g / 32, slot + 1, symbol_word(g % 32, 0, 2047, -2048)) + 30;
    end
    void'(put_switch(slot + 400));
  endfunction

  // Interval switches while decisions keep flowing
  function automatic void plan_stats();
    int globals[$];
    int lanes[$];
    int contexts[$];
    int start;
    int steps;
    int g;
    int t;
    int first_switch;

    if (!$value$plusargs("steps=%d", steps)) steps = 1000;
    for (int g = 0; g < GLOBAL_CONTEXTS; g++) begin
      globals.push_back(g);
      lanes.push_back(g % 4);
      contexts.push_back(g / 4);
    end
    start = put_maps(first_accepted(8), globals, lanes, contexts);
    start = put_all_settings(start, globals, 1, 0) + QUIET_TIME + 40;

    // One symbol into each idle lane, for the idle-lane latency
    for (int l = 0; l < 4; l++) put_symbol((l == 0) ? 4 : l, start + 200 * l);
    start += 1000;

    // Every input serves a different lane in the same clock
    for (int k = 0; k < steps; k++) begin
      for (int n = 0; n < 4; n++) begin
        g = n * 32 + ((4 * (k % 8) + (n + k) % 4) % 32);
        if (g != 0) put_symbol(g, start + 16 * k);
      end
    end

    // Context 0 as dense as its lane allows. With one stage unit, context 16 of lane 0 owns the
    // slot with its own symbols every 128 clocks, and context 0 sends bursts of uncancelled
    // symbols in consecutive clocks.
    if (STAGE_UNITS == 1) begin
      g = 16;
      void'(put_settings(g, start - 20, constellation_of[g], step_of[g], 1));
      for (t = start + 5; t < start + 16 * steps; t += 50) begin
        for (int i = 0; i < 4; i++) void'(put_symbol_free(0, t + i));
      end
      ready_lanes = 4'b0001;
      ready_from = start + 200;
      ready_to = start + 16 * steps;

      // Every lane decides an uncancelled burst symbol in nearly every clock for a while, behind
      // an idle owner of its slot. Input n serves lane (n + k) mod 4 in clock k, so that no
      // context sends twice in 24 clocks.
      t = start + 16 * steps + 400;
      for (int l = 1; l < 4; l++) begin
        g = l * 32 + 16 + l;
        void'(put_settings(g, t - 300, constellation_of[g], step_of[g], 1));
        void'(put_symbol_free(g, t - 250));
      end
      for (int k = 0; k < 96; k++) begin
        for (int n = 0; n < 4; n++) begin
          if (n == (n + k) % 4 && (k / 4) % 8 == 4) continue;
          put_symbol(n * 32 + 4 * ((k / 4) % 8) + (n + k) % 4, t + k);
        end
      end
    end else begin
      for (t = start + 5; t < start + 16 * steps; t += 25) void'(put_symbol_free(0, t));
    end

    first_switch = start + 1500 + $urandom_range(0, 63);
    void'(put_switch(first_switch));
    void'(put_switch(first_switch + 1100 + $urandom_range(0, 63)));
    void'(put_switch(first_switch + 1100 + 64 + 40));
    automatic_from = first_switch + 2600;
    void'(put_free(0, automatic_from, stats_word(0, 1, 0)));
    automatic_to = automatic_from + 3600;
    void'(put_free(0, automatic_to, stats_word(0, 1, 1)));
    longer_to = automatic_to + 6000;
    void'(put_free(0, longer_to, stats_word(0, 0, 3)));
    void'(put_switch(stimulus_end + 800));

    // Automatic intervals again once the decisions have stopped, so that each read-out starts
    // on time
    quiet_from = put_free(0, stimulus_end + 600, stats_word(0, 1, 0));
    quiet_to = put_free(0, quiet_from + 4500, stats_word(0, 0, 0));
  endfunction

  // Context j of input n that the saturation flood sends into lane l
  function automatic int flood_context(int l, int n, int j);
    if (l == 0) return n * 32 + ((j + 3) % 8);
    return n * 32 + 2 + 7 * l + j;
  endfunction

  // Four inputs into one lane until its FIFOs overflow
  function automatic void plan_overflow();
    int globals[$];
    int lanes[$];
    int contexts[$];
    int start;
    int g;
    int flood;
    int saturate;
    int j;

    if (!$value$plusargs("saturate=%d", saturate)) saturate = 0;
    for (int n = 0; n < 4; n++) begin
      for (int x = 0; x < 8; x++) begin
        globals.push_back(n * 32 + x);
        lanes.push_back(0);
        contexts.push_back(n * 8 + x);
      end
      globals.push_back(n * 32 + 8);
      lanes.push_back(1);
      contexts.push_back(n);
    end
    start = put_maps(first_accepted(8), globals, lanes, contexts);
    start = put_all_settings(start, globals, 1, 0) + 40;

    // Lane 1 alone first
    for (int k = 0; k < 40; k++) put_symbol((k % 4) * 32 + 8, start + 20 * k);

    // Flood lane 0 from every input in every clock
    flood = start + 1000;
    for (int k = 0; k < 200; k++) begin
      for (int n = 0; n < 4; n++) put_symbol(n * 32 + (k % 8), flood + k);
    end
    mark_may_drop(flood, flood + 200);

    // Lane 1 again after the flood
    for (int k = 0; k < 40; k++) put_symbol((k % 4) * 32 + 8, flood + 800 + 20 * k);
    void'(put_switch(stimulus_end + 800));

    // Saturate every lane's count of uncancelled symbols behind idle owners of all its slots.
    // Input n serves lane (n + k) mod 4 in clock k, each with seven or eight contexts, so that
    // every lane takes a word in nearly every clock and no context sends twice in 24 clocks.
    // Lane 0 keeps the contexts of the flood, and the other lanes get fresh ones.
    if (saturate > 0) begin
      globals.delete();
      lanes.delete();
      contexts.delete();
      for (int l = 1; l < 4; l++) begin
        for (int n = 0; n < 4; n++) begin
          for (int j = 0; j < 7; j++) begin
            globals.push_back(n * 32 + 2 + 7 * l + j);
            lanes.push_back(l);
            contexts.push_back(4 + n * 7 + j);
          end
        end
      end
      start = put_maps(stimulus_end + 400, globals, lanes, contexts);
      start = put_all_settings(start, globals, 1, 0);
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < SLOTS; k++) begin
          g = flood_context(l, k, 0);
          void'(put_settings(g, start + 4 * k + l, constellation_of[g], 1, 1));
          void'(put_symbol_free(g, start + 40 + 4 * k + l));
        end
      end

      // Gap symbols add nothing to the statistics, so all four lanes can run at once
      start += 40 + SETTLE_TIME + 100;
      for (int k = 0; k < saturate + saturate / 6; k++) begin
        for (int n = 0; n < 4; n++) begin
          j = (k / 4) % (((n + k) % 4 == 0) ? 8 : 7);
          if (j == 0 && n < SLOTS) continue;
          g = flood_context((n + k) % 4, n, j);
          put(n, start + k, symbol_word(g % 32, 1, 300 - k % 600, k % 512 - 256));
        end
      end
      void'(put_switch(stimulus_end + 400));
    end

    // Saturate every drop counter
    if (saturate > 0) begin
      start = stimulus_end + 400;
      for (int k = 0; k < saturate; k++) begin
        for (int n = 0; n < 4; n++) put(n, start + k, {2'd3, 30'(k)});
      end
      void'(put_switch(stimulus_end + 400));
    end
  endfunction

  // Four contexts per lane, mapped again after every core reset
  function automatic int small_context(int k);
    return (((k % 4) + (k / 4) % 4) % 4) * 32 + 4 * (k % 4) + (k / 4) % 4;
  endfunction

  function automatic int put_small_maps(int first_map);
    int globals[$];
    int lanes[$];
    int contexts[$];
    for (int k = 0; k < 16; k++) begin
      globals.push_back(small_context(k));
      lanes.push_back(k % 4);
      contexts.push_back(8 * ((k / 4) % 4) + k % 4);
    end
    return put_maps(first_map, globals, lanes, contexts);
  endfunction

  function automatic int put_small_settings(int at);
    int globals[$];
    for (int k = 0; k < 16; k++) globals.push_back(small_context(k));
    return put_all_settings(at, globals, 1, 0);
  endfunction

  function automatic void small_traffic(int from, int to);
    for (int t = from; t < to; t++) begin
      for (int k = 0; k < 16; k++) begin
        if ((t + 13 * k) % 96 == 0) void'(put_symbol_free(small_context(k), t));
      end
    end
  endfunction

  // Symbols into idle lanes, far apart
  function automatic void put_isolated(int from, int count);
    for (int k = 0; k < count; k++) void'(put_symbol_free(small_context(k), from + 200 * k));
  endfunction

  // Symbols of the first context that a batch of maps routes, one clock before and in the
  // clock in which its map admits it
  function automatic void put_admission_probe(int map_at);
    new_channel(small_context(0), 0, 0);
    put_symbol(small_context(0), map_at + MAP_ADMIT - 1);
    put_symbol(small_context(0), map_at + MAP_ADMIT);
  endfunction

  // Each reset alone in mid-traffic
  function automatic void plan_resets();
    int release_at;
    int settled;

    void'(put_small_settings(put_small_maps(first_accepted(8))));
    put_admission_probe(first_accepted(8));

    // Core reset for ten clocks while the inputs keep sending
    release_at = 2410;
    core_reset_pulse(2400, release_at);
    for (int n = 0; n < 4; n++) put(n, release_at + 2, {2'd2, 30'h5a5a5a5});
    settled = put_small_maps(first_accepted(release_at));
    put_admission_probe(first_accepted(release_at));
    small_traffic(first_accepted(8) + 400, 2600);
    void'(put_small_settings(settled));
    put_isolated(2900, 4);
    small_traffic(3700, 5200);
    put_isolated(5400, 8);
    void'(put_switch(7200));

    // Capture reset alone
    cap_reset_pulse(3000, 3012);

    // Core resets of four clocks during the drains of four remaps, one clock later each round,
    // so that a reset falls in every clock of a marker's way through each lane
    release_at = 8000;
    for (int l = 0; l < 4; l++) new_channel(l * 32 + 28, 0, 1);
    for (int delay = 1; delay <= 64; delay++) begin
      for (int l = 0; l < 4; l++) put(l, first_accepted(release_at), map_word(l * 32 + 28, 1, l, 9));
      for (int l = 0; l < 4; l++) put_symbol(l * 32 + 28, first_accepted(release_at) + 70);
      for (int l = 0; l < 4; l++) put(l, first_accepted(release_at) + 75, map_word(l * 32 + 29, 1, l, 9));
      core_reset_pulse(first_accepted(release_at) + 75 + delay, first_accepted(release_at) + 79 + delay);
      release_at = first_accepted(release_at) + 79 + delay;
    end
  endfunction

  // Minimum resets from a random start
  function automatic void plan_minimum_resets();
    int settled;

    void'(put_small_settings(put_small_maps(first_accepted(4))));

    // Core alone
    core_reset_pulse(1800, 1804);
    settled = put_small_maps(first_accepted(1804));
    small_traffic(first_accepted(4) + 400, 1900);
    void'(put_small_settings(settled));
    put_isolated(2300, 2);

    // Both together in mid-traffic
    core_reset_pulse(3400, 3404);
    cap_reset_pulse(2518, 2522);
    settled = put_small_maps(first_accepted(3404));
    small_traffic(2700, 3500);
    void'(put_small_settings(settled));
    put_isolated(3900, 2);
    small_traffic(4300, 5000);
    void'(put_switch(5400));

    // Capture alone
    cap_reset_pulse(2000, 2004);
  endfunction

  // A narrow probe and then one wide channel per lane, each on the lane's own input and
  // sent in the same clocks
  function automatic int put_in_step(int at, int globals[$]);
    int start;
    start = at;
    foreach (globals[l]) begin
      new_channel(globals[l], $urandom_range(0, 7), 1);
      put(l, start, settings_word(globals[l] % 32, constellation_of[globals[l]], 2, 0));
    end
    start += QUIET_TIME + 40;
    foreach (globals[l]) put_symbol(globals[l], start);
    start += 100;
    foreach (globals[l]) put(l, start, settings_word(globals[l] % 32, constellation_of[globals[l]], 2, 1));
    start += 40;
    for (int frame = 0; frame < 30; frame++) begin
      foreach (globals[l]) put_symbol(globals[l], start + 27 * frame);
    end
    return start + 27 * 30;
  endfunction

  // Test mode held high, with maps in the first clock after each release
  function automatic void plan_test_mode();
    int globals[$];
    int lanes[$];
    int contexts[$];
    int start;
    int release_at;

    lanes_in_step = 1;
    print_loop = 1;
    for (int l = 0; l < 4; l++) begin
      globals.push_back(l * 32 + 5);
      lanes.push_back(l);
      contexts.push_back(7);
    end
    start = put_maps(first_accepted(8), globals, lanes, contexts);
    start = put_in_step(start, globals);

    // Core reset of four clocks in mid-run
    release_at = start + 200;
    core_reset_pulse(release_at - 4, release_at);
    start = put_maps(first_accepted(release_at), globals, lanes, contexts);
    void'(put_in_step(start, globals));
  endfunction

  // Narrow contexts of the mode-change lanes, leaving context 4 free on every input
  function automatic int narrow_of(int l, int k);
    return l * 32 + ((k < 3) ? k + 1 : k + 2);
  endfunction

  // Narrow symbols of X queued behind other contexts, then X turned wide, with another
  // context started just before its first wide symbol may issue
  function automatic void put_narrow_to_wide(int l, int at);
    int x;
    x = l * 32 + 10;
    for (int k = 0; k < 4; k++) begin
      put_symbol(narrow_of(l, k), at + 2 * k);
      put_symbol(x, at + 2 * k + 1);
    end
    put_symbol(narrow_of(l, 4), at + 8);
    put(l, at + 9, settings_word(10, constellation_of[x], step_of[x], 1));
    for (int j = 0; j < 8; j++) put_symbol(x, at + 10 + 27 * j);
    put(l, at + 10 + 27 * 7 + 3, settings_word(10, constellation_of[x], step_of[x], 0));
  endfunction

  // X turned wide with one or two symbols queued, narrow for a few symbols, and optionally
  // wide again with two more
  function automatic void put_wide_to_narrow(int l, int at, int wide_count, int narrow_count, bit back_to_wide);
    int x;
    int t;
    x = l * 32 + 10;
    put(l, at, settings_word(10, constellation_of[x], step_of[x], 1));
    for (int j = 0; j < wide_count; j++) put_symbol(x, at + 1 + j);

    // Space the words two clocks apart while the slot queue can hold only one more
    t = at + 1 + wide_count;
    put(l, t, settings_word(10, constellation_of[x], step_of[x], 0));
    for (int m = 0; m < narrow_count; m++) put_symbol(x, t + 2 + 2 * m);
    if (back_to_wide) begin
      t = t + 2 + 2 * narrow_count;
      put(l, t, settings_word(10, constellation_of[x], step_of[x], 1));
      put_symbol(x, t + 2);
      put_symbol(x, t + 29);
      put(l, t + 32, settings_word(10, constellation_of[x], step_of[x], 0));
    end
  endfunction

  // A remap whose markers use input i towards lanes a and b, with other contexts just ahead
  // of the first marker
  function automatic void put_marker_remap(int r, int at, int context_of[int]);
    int i;
    int a;
    int b;
    int g;
    int o;
    int filler[2];

    i = r / 2;
    a = 2 * (r % 2);
    b = a + 1;
    g = i * 32 + 16 + 2 * (r % 2);
    o = g + 1;
    filler = '{i * 32 + 20 + a, i * 32 + 24 + a};
    put_symbol(g, at - 60);
    put_symbol(g, at - 8);
    for (int m = 0; m < 6; m++) put_symbol(filler[m % 2], at - 7 + m);

    // The displaced owner runs wide, so its drain must free the slot for the new owner
    void'(put_settings(o, at - 240, constellation_of[o], 2, 1));
    for (int t = at - 229; t < at + 130; t += 27) void'(put_symbol_free(o, t));
    put(i, at, map_word(g, 1, b, context_of[o]));

    // Other contexts of the target lane are cancelled once the drain has freed the slot
    for (int m = 0; m < 4; m++) void'(put_symbol_free(narrow_of(b, m), at + 250 + 90 * m));

    // The displaced owner's words are dropped and the new owner's are admitted after the drain
    put(i, at + 650, settings_word(g % 32, constellation_of[g], 2, 1));
    step_of[g] = 2;
    for (int m = 0; m < 8; m++) put_symbol(g, at + 700 + 27 * m);
    put(i, at + 700 + 27 * 8, settings_word(g % 32, constellation_of[g], 2, 0));
    loops_planned[g] += 8 - 3;
  endfunction

  // With one stage unit X owns the only slot for one symbol, and its narrow symbol waits behind
  // that slot head while other contexts' symbols pass it. Each round puts a different number of
  // other symbols into the narrow FIFO ahead of X's narrow symbol.
  function automatic int put_last_slot(int at);
    int x;
    int t;
    for (int l = 0; l < 4; l++) begin
      x = l * 32 + 10;
      for (int round = 0; round < 18; round++) begin
        t = put_free(l, at + 27 * 5 * round + 2 * l, settings_word(10, constellation_of[x], step_of[x], 1));
        t = put_symbol_free(x, t + 2);
        t = put_free(l, t + 1, settings_word(10, constellation_of[x], step_of[x], 0));
        for (int k = 0; k < round % 6; k++) t = put_symbol_free(narrow_of(l, k), t + 1);
        t = put_symbol_free(x, t + 1);
        for (int k = round % 6; k < 5; k++) t = put_symbol_free(narrow_of(l, k), t + 1);
      end
    end
    return at + 27 * 5 * 18 + 40;
  endfunction

  // A map of a fresh context, which keeps the settings that a drain leaves (QPSK, step code 0,
  // narrow), so that its symbols show whether the drain reached the place it took
  function automatic void put_fresh_map(int g, int at, int lane, int lane_context);
    new_channel(g, 0, 1);
    put(g / 32, at, map_word(g, 1, lane, lane_context));
  endfunction

  // Mode changes, the 24-clock rule across two queued contexts, and remap ordering
  function automatic void plan_order();
    int globals[$];
    int lanes[$];
    int contexts[$];
    int context_of[int];
    int next_context[4];
    int narrow_counts[9] = '{3, 3, 3, 5, 5, 5, 6, 7, 6};
    int start;
    int t;
    int g;
    int early;
    int owner;
    int owner_four;
    int fresh;
    int at;

    // Mode-change contexts of lane l on input l, with eight narrow ones, X at 10 and Y at 12
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 8; k++) begin
        globals.push_back(narrow_of(l, k));
        lanes.push_back(l);
        contexts.push_back(narrow_of(l, k) % 32);
      end
      for (int n = 0; n < 2; n++) begin
        globals.push_back(l * 32 + 10 + 2 * n);
        lanes.push_back(l);
        contexts.push_back(10 + 2 * n);
      end
    end

    // Remap contexts, with a pair per remap, two fillers per input and target lane, and three
    // owners for the remaps that follow
    next_context = '{16, 16, 16, 16};
    for (int r = 0; r < 8; r++) begin
      for (int n = 0; n < 2; n++) begin
        g = (r / 2) * 32 + 16 + 2 * (r % 2) + n;
        globals.push_back(g);
        lanes.push_back(2 * (r % 2) + n);
        contexts.push_back(next_context[2 * (r % 2) + n]++);
      end
    end
    for (int i = 0; i < 4; i++) begin
      for (int k = 20; k < 28; k++) begin
        if (k % 2 == 1) continue;
        globals.push_back(i * 32 + k);
        lanes.push_back(k % 4);
        contexts.push_back(next_context[k % 4]++);
      end
    end
    early = 0 * 32 + 28;
    owner = 1 * 32 + 29;
    owner_four = 1 * 32 + 4;
    globals.push_back(early);
    lanes.push_back(1);
    contexts.push_back(30);
    globals.push_back(owner);
    lanes.push_back(2);
    contexts.push_back(30);
    globals.push_back(owner_four);
    lanes.push_back(3);
    contexts.push_back(28);
    foreach (globals[n]) context_of[globals[n]] = contexts[n];

    start = put_maps(first_accepted(8), globals, lanes, contexts);
    start = put_all_settings(start, globals, 1, 0) + QUIET_TIME + 40;

    // Idle-lane latency of every narrow context. Each symbol has bit 18 set, which is also the
    // wide flag of a settings word.
    for (int k = 0; k < 8; k++) begin
      for (int l = 0; l < 4; l++) put(l, start, symbol_word(narrow_of(l, k) % 32, 0, 64 + 128 * k, -300));
      start += QUIET_TIME + 40;
    end

    // Two contexts queued three deep in each idle lane
    for (int l = 0; l < 4; l++) begin
      put_symbol(narrow_of(l, 0), start);
      put_symbol(narrow_of(l, 1), start + 1);
      put_symbol(narrow_of(l, 0), start + 2);
    end
    t = start + 100;

    // Narrow to wide at six arrival phases, twice at each slot. A step of 415 clocks moves the
    // arrival phase by 10.
    for (int rep = 0; rep < 6; rep++) begin
      for (int l = 0; l < 4; l++) put_narrow_to_wide(l, t);
      t += 415;
    end

    // Wide to narrow and back with two symbols in the slot queue, each count at each slot
    for (int rep = 0; rep < 9; rep++) begin
      for (int l = 0; l < 4; l++) put_wide_to_narrow(l, t, 2, narrow_counts[rep], 1);
      t += 415;
    end

    // Narrow traffic and settings beside one wide channel, once at each slot. Every third
    // wide symbol is sent nine clocks late, which its slot must absorb.
    for (int rep = 0; rep < 3; rep++) begin
      for (int l = 0; l < 4; l++) begin
        g = l * 32 + 12;
        put(l, t, settings_word(12, constellation_of[g], step_of[g], 1));
        for (int j = 0; j < 12; j++) put_symbol(g, t + 6 + 27 * j + ((j % 3 == 2) ? 9 : 0));
        for (int j = 0; j < 12; j++) begin
          void'(put_symbol_free(narrow_of(l, (2 * j) % 8), t + 9 + 27 * j + (5 * j) % 11));
          void'(put_symbol_free(narrow_of(l, (2 * j + 1) % 8), t + 20 + 27 * j + (3 * j) % 7));
          void'(put_settings(narrow_of(l, j % 8), t + 24 + 27 * j, constellation_of[narrow_of(l, j % 8)],
                             step_of[narrow_of(l, j % 8)], 0));
        end
        put(l, t + 6 + 27 * 12, settings_word(12, constellation_of[g], step_of[g], 0));
      end
      t += 27 * 14 + 9;
    end

    // One wide symbol and then a narrow one, which must wait for it, at nine arrival phases
    for (int rep = 0; rep < 9; rep++) begin
      for (int l = 0; l < 4; l++) put_wide_to_narrow(l, t, 1, 1, 0);
      t += 120;
    end

    // The same beside another wide channel, whose issues must not free X's narrow symbol
    t += 60;
    for (int l = 0; l < 4; l++) begin
      g = l * 32 + 12;
      put(l, t - 60, settings_word(12, constellation_of[g], step_of[g], 1));
      for (int j = 0; j < 43; j++) put_symbol(g, t - 54 + 27 * j);
      for (int rep = 0; rep < 9; rep++) begin
        at = t + 1 + 120 * rep;
        while ((at - t) % 27 == 0 || (at - t) % 27 > 23) at++;
        put_wide_to_narrow(l, at, 1, 1, 0);
      end
      put(l, t - 54 + 27 * 43, settings_word(12, constellation_of[g], step_of[g], 0));
    end
    t += 27 * 43 + 200;

    // Markers on every input and lane pair
    for (int r = 0; r < 8; r++) begin
      put_marker_remap(r, t, context_of);
      t += 800;
    end

    // Same lane context on two lanes, where only the old place's marker may end the drain
    put_symbol(owner, t - 100);
    for (int m = 0; m < 12; m++) put_symbol(narrow_of(1, m % 8), t - 24 + m);
    put_symbol(early, t - 4);
    put(0, t, map_word(early, 1, 2, 30));
    for (int m = 0; m < 8; m++) put_symbol(early, t + 30 + 20 * m);
    put_symbol(owner, t + 200);
    put(0, t + 650, settings_word(early % 32, constellation_of[early], 2, 0));
    for (int m = 0; m < 4; m++) put_symbol(early, t + 700 + 30 * m);
    t += 800;

    // A fresh context onto the place of a busy narrow context at another lane context than the
    // fresh one's table entry, whose drain must still reach that place. Context 4 of input 3
    // stays unmapped for the owner below.
    put_symbol(narrow_of(1, 7), t - 50);
    put_fresh_map(0 * 32 + 4, t, 1, narrow_of(1, 7) % 32);
    for (int m = 0; m < 4; m++) put_symbol(0 * 32 + 4, t + 700 + 30 * m);
    t += 800;

    // A fresh context onto the place of an owner whose context in the other half of the table
    // is unmapped. The owner is mapped again next, and a fresh context after that must leave it
    // mapped, so no other map may come between these three.
    put_symbol(owner_four, t - 50);
    put_fresh_map(2 * 32 + 4, t, 3, 28);
    put_symbol(owner_four, t + 60);
    put_symbol(owner_four, t + 200);
    for (int m = 0; m < 4; m++) put_symbol(2 * 32 + 4, t + 700 + 30 * m);
    t += 800;

    // The displaced owner mapped again and then a fresh context, after which the owner must
    // stay mapped
    fresh = 3 * 32 + 30;
    put(1, t, map_word(owner_four, 1, 0, 29));
    put(1, t + 200, settings_word(owner_four % 32, constellation_of[owner_four], 1, 0));
    put_fresh_map(fresh, t + 100, 1, 29);
    for (int m = 0; m < 6; m++) begin
      put_symbol(owner_four, t + 300 + 40 * m);
      put_symbol(fresh, t + 310 + 40 * m);
    end
    t += 700;

    // A statistics command without the switch bit must not end the interval
    put(2, t, stats_word(0, 0, 2));
    void'(put_switch(t + 600));

    // Own every slot and queue a narrow symbol of X behind its slot head
    if (STAGE_UNITS == 1) t = put_last_slot(t + 700);
    else t = put_third_slot(t + 700);
    void'(put_switch(t + 400));
  endfunction

  // The running context owns one slot and the idle one, quiet after a single symbol, the slot
  // nine clocks later, so X takes the slot nine clocks ahead of the running one. X's narrow
  // symbol arrives while X's first wide symbol still waits for its phase, and the running
  // context's issue in between must not free it. The running context first waits 12 to 20
  // clocks, so words sent four clocks after one of its symbols arrive 11 to 19 clocks after its
  // phase, four clocks inside the window on either side. Each round puts one entry into the
  // narrow FIFO, so 18 rounds place X's narrow symbol at every position.
  function automatic int put_third_slot(int at);
    int globals[$];
    int lanes[$];
    int contexts[$];
    int running;
    int idle;
    int x;
    int start;
    int frames;
    int sent;

    // Map the idle context of every lane
    for (int l = 0; l < 4; l++) begin
      globals.push_back(l * 32 + 14);
      lanes.push_back(l);
      contexts.push_back(14);
    end
    start = put_maps(at, globals, lanes, contexts);
    frames = 4 + 5 * 18;
    for (int l = 0; l < 4; l++) begin
      running = l * 32 + 12;
      idle = l * 32 + 14;
      x = l * 32 + 10;

      // Start the running and the idle context
      new_channel(idle, 1, 1);
      put(l, start, settings_word(12, constellation_of[running], step_of[running], 1));
      put(l, start + 2, settings_word(14, constellation_of[idle], 1, 1));
      for (int j = 0; j < frames; j++) put_symbol(running, start + 20 + 27 * j);
      put_symbol(idle, start + 20 + 27 + 4);

      // Take X to wide and back for one symbol in every round
      for (int round = 0; round < 18; round++) begin
        sent = start + 20 + 27 * (4 + 5 * round) + 4;
        put(l, sent - 2, settings_word(10, constellation_of[x], step_of[x], 1));
        put_symbol(x, sent);
        put(l, sent + 1, settings_word(10, constellation_of[x], step_of[x], 0));
        put_symbol(x, sent + 3);
      end

      // Release both slots
      put(l, start + 20 + 27 * frames, settings_word(12, constellation_of[running], step_of[running], 0));
      put(l, start + 21 + 27 * frames, settings_word(14, constellation_of[idle], 1, 0));
    end
    return start + 40 + 27 * frames;
  endfunction

  // Slot releases in every lane, each followed by a narrow symbol of another context that is sent
  // one clock later in each trial, so that one trial puts it at the head of the narrow FIFO in
  // the clock of the release. The owner's last symbol waits 12 to 38 clocks for its phase on
  // its cadence, and 3 to 29 when it is sent nine clocks late, as it is after the first round.
  // The rounds move the owner by seven clocks each, so that one of them waits less than 11
  // clocks whatever the lane's frame phase. With two stage units fillers hold the other slots.
  function automatic void plan_release(int release_at);
    int globals[$];
    int lanes[$];
    int contexts[$];
    int owner[4];
    int other[4];
    int pair[$];
    int fillers[$];
    int offsets;
    int rounds;
    int spacing;
    int start;
    int first;
    int last;
    int phase;
    int late;
    int t;
    int g;
    bit clash;

    if (!$value$plusargs("offsets=%d", offsets)) offsets = 40;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 5;
    spacing = 7 * FRAME;

    // The owner on the lane's own input and the other context two inputs on. Lanes start 41
    // clocks apart, so that the other context's words fall between the owner words of its input.
    // Fillers use the two inputs left.
    for (int l = 0; l < 4; l++) begin
      owner[l] = l * 32 + 6;
      other[l] = ((l + 2) % 4) * 32 + 7;
      globals.push_back(owner[l]);
      lanes.push_back(l);
      contexts.push_back(1);
      globals.push_back(other[l]);
      lanes.push_back(l);
      contexts.push_back(2);
      pair.push_back(owner[l]);
      pair.push_back(other[l]);
      for (int k = 1; k < SLOTS; k++) begin
        g = ((l + 2 * k - 1) % 4) * 32 + 8 + k;
        fillers.push_back(g);
        globals.push_back(g);
        lanes.push_back(l);
        contexts.push_back(4 + k);
      end
    end
    add_probes(globals, lanes, contexts);
    start = put_maps(first_accepted(release_at), globals, lanes, contexts);
    start = put_all_settings(start, fillers, 1, 1);
    start = put_all_settings(start, pair, 1, 0);
    start = put_probe_symbols(start);

    // Owner words first, so that their clocks are exact: wide settings, two symbols a frame
    // apart or nine clocks more, and right behind the second a narrow settings word or a clear
    // in turn
    first = start + 200;
    for (int round = 0; round < rounds; round++) begin
      late = (round == 0) ? 0 : 9;
      for (int k = 0; k < offsets; k++) begin
        for (int l = 0; l < 4; l++) begin
          g = owner[l];
          t = sweep_clock(first, spacing, offsets, round, k) + 41 * l;
          void'(put_settings(g, t, constellation_of[g], step_of[g], 1));
          put_symbol(g, t + 5);
          put_symbol(g, t + 5 + FRAME + late);
          if (k % 2 == 0) void'(put_settings(g, t + 6 + FRAME + late, constellation_of[g], step_of[g], 0));
          else put(g / 32, t + 6 + FRAME + late, clear_word(g % 32));
        end
      end
    end
    last = stimulus_end + spacing;

    // Fillers on a phase free on their input for the whole run
    foreach (fillers[i]) begin
      g = fillers[i];
      phase = 0;
      do begin
        clash = 0;
        for (t = start + phase; t < last; t += FRAME) if (!is_free(g / 32, t)) clash = 1;
        if (clash) phase++;
      end while (clash && phase < FRAME);
      if (clash) bench_fail($sformatf("plan: no free phase for filler %0d", g));
      for (t = start + phase; t < last; t += FRAME) put_symbol(g, t);
      void'(put_settings(g, last, constellation_of[g], step_of[g], 0));
    end

    // The other context's symbol, one clock later in each trial from the owner's last symbol on
    for (int round = 0; round < rounds; round++) begin
      late = (round == 0) ? 0 : 9;
      for (int k = 0; k < offsets; k++) begin
        for (int l = 0; l < 4; l++) begin
          t = sweep_clock(first, spacing, offsets, round, k) + 41 * l;
          void'(put_symbol_free(other[l], t + 5 + FRAME + late + k));
        end
      end
    end
    release_trials = rounds * offsets;
    void'(put_switch(stimulus_end + 400));
  endfunction

  // Handover, then the slot releases after a core reset, once the handover's decisions and
  // statistics read-out are back
  function automatic void plan_handover_and_release();
    int reset_at;

    plan_handover();
    reset_at = stimulus_end + 3000;
    core_reset_pulse(reset_at, reset_at + 10);
    plan_release(reset_at + 10);
  endfunction

  // Assert both resets just after time zero, so that their falling edges act before the first clock edge
  initial begin
    #0.1;
    rst_n = 1'b0;
    cap_rst_n = 1'b0;
  end

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.2337;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    forever #(CAP_PERIOD_NS / 2.0) cap_clk = ~cap_clk;
  end

  // Core side: outputs, resets and inputs once a clock
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (core_checking) begin
      for (int n = 0; n < 4; n++) begin
        if ($isunknown(dec_valid[n])) bench_fail($sformatf("clock %0d: dec%0d_valid unknown", cycle, n));
        else if (!dec_valid[n]) begin
          if (dec_data[n] !== '0) bench_fail($sformatf("clock %0d: dec%0d_data %h while not valid", cycle, n, dec_data[n]));
        end else begin
          if (cycle <= reset_quiet_until) bench_fail($sformatf("clock %0d: dec%0d_valid high in reset", cycle, n));
          else if ($isunknown(dec_data[n])) bench_fail($sformatf("clock %0d: dec%0d_data unknown", cycle, n));
          else begin
            if (trace) $display("TRACE clock %0d out %0d word %h", cycle, n, dec_data[n]);
            board.observe(cycle, n, dec_data[n]);
          end
        end
      end
    end

    if (core_reset_plan.exists(cycle)) begin
      rst_n <= core_reset_plan[cycle];
      if (core_reset_plan[cycle] == 0) begin
        board.core_reset(cycle);
        core_checking = 1;
        reset_quiet_until = 1 << 30;
      end else begin
        board.core_release(cycle);
        reset_quiet_until = cycle + 2;
      end
    end

    board.may_drop_now = may_drop_window.exists(cycle + 1);
    for (int n = 0; n < 4; n++) begin
      if (plan.exists((cycle + 1) * 4 + n)) begin
        eq_valid[n] <= 1'b1;
        eq_data[n] <= plan[(cycle + 1) * 4 + n];
        board.send(cycle + 1, n, plan[(cycle + 1) * 4 + n]);
        if (trace) $display("TRACE clock %0d in %0d word %h", cycle + 1, n, plan[(cycle + 1) * 4 + n]);
      end else begin
        eq_valid[n] <= 1'b0;
        eq_data[n] <= $urandom();
      end
    end

    // Identical lanes with identical traffic stay in step
    if (lanes_in_step && core_checking) begin
      for (int n = 1; n < 4; n++) begin
        if (dec_valid[n] !== dec_valid[0]) bench_fail($sformatf("clock %0d: dec%0d_valid %b beside dec0_valid %b", cycle, n, dec_valid[n], dec_valid[0]));
      end
    end

    if (board.record_rate) board.backlog_tick(cycle);
    if (cycle % 256 == 0) board.check_hang(cycle);
    if (cycle % 4096 == 0) $display("INFO clock %0d: %0d decisions matched, %0d pending", cycle, board.matched, board.pending());
  end

  // Capture side: a two-register model behind a two-flop reset synchronizer, bypassed in test mode
  logic [103:0] cap_history [8];
  logic cap_sync_first;
  logic cap_sync_second;
  logic [103:0] cap_first;
  logic [103:0] cap_second;
  logic [103:0] expected_cap;
  int cap_steady;
  int cap_matches [1:4];

  always @(posedge cap_clk) begin
    cap_cycle = cap_cycle + 1;

    // Compare with the model before this edge
    if (cap_checking) begin
      expected_cap = (cap_rst_n === 1'b1) ? cap_second : '0;
      if (cap_out !== expected_cap) begin
        bench_fail($sformatf("cap clock %0d: cap_out %h, expected %h", cap_cycle, cap_out, expected_cap));
      end
      if (cap_rst_n === 1'b1 && cap_steady >= 8) begin
        for (int d = 1; d <= 4; d++) if (cap_out === cap_history[d - 1]) cap_matches[d]++;
      end
    end

    // Advance the model on this edge
    if (cap_rst_n !== 1'b1) begin
      cap_sync_first = 0;
      cap_sync_second = 0;
      cap_first = '0;
      cap_second = '0;
      cap_steady = 0;
    end else begin
      cap_second = (cap_sync_second || test_mode) ? cap_first : '0;
      cap_first = (cap_sync_second || test_mode) ? cap_in : '0;
      cap_sync_second = cap_sync_first;
      cap_sync_first = 1;
      cap_steady++;
    end
    for (int d = 7; d > 0; d--) cap_history[d] = cap_history[d - 1];
    cap_history[0] = cap_in;

    if (cap_reset_plan.exists(cap_cycle)) begin
      cap_rst_n <= cap_reset_plan[cap_cycle];
      if (cap_reset_plan[cap_cycle] == 0) cap_checking = 1;
    end
    cap_in <= {$urandom(), $urandom(), $urandom(), 8'($urandom())};
  end

  // Run control
  initial begin
    int limit;
    int drained_at;
    int latency;
    int lowest_rate;
    int rate;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    test_mode = (test_name == "test_mode");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    board = new(STAGE_UNITS);
    board.trace = trace;
    if (test_mode) board.sync_clocks = 0;
    stimulus_end = 0;
    foreach (cap_matches[d]) cap_matches[d] = 0;
    cap_steady = 0;
    scan_in = '0;
    foreach (eq_valid[n]) begin
      eq_valid[n] = 1'b0;
      eq_data[n] = '0;
    end
    cap_in = '0;

    // Both resets from the start, for four clocks in the minimum test
    core_reset_plan[1] = 0;
    cap_reset_plan[1] = 0;
    if (test_name == "reset_min") begin
      core_reset_plan[4] = 1;
      cap_reset_plan[4] = 1;
    end else begin
      core_reset_plan[8] = 1;
      cap_reset_plan[6] = 1;
    end

    case (test_name)
      "wide_phases", "wide_late": plan_wide(test_name);
      "wide_narrow": plan_wide_narrow();
      "handover": plan_handover_and_release();
      "workload": plan_workload();
      "config": plan_config();
      "stats": plan_stats();
      "overflow": plan_overflow();
      "resets": plan_resets();
      "reset_min": plan_minimum_resets();
      "test_mode": plan_test_mode();
      "order": plan_order();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    $display("INFO test %s, seed %0d, STAGE_UNITS %0d, clock period %0.4f ns, stimulus to clock %0d", test_name, seed,
             STAGE_UNITS, period_ns, stimulus_end);

    // Run until the plan is done and every decision is back
    limit = stimulus_end + 20000;
    drained_at = -1;
    while (cycle < limit) begin
      @(posedge clk);
      if (cycle > stimulus_end + 300 && board.pending() == 0 && board.open_readouts() == 0) begin
        if (drained_at < 0) drained_at = cycle;
        if (cycle > drained_at + 200) break;
      end else drained_at = -1;
    end
    if (cycle >= limit) bench_fail("run did not drain");

    board.finish();
    $display("INFO %0d decisions matched, %0d dropped symbols found", board.matched, board.dropped_found);
    if (board.slot_choices > 0) begin
      $display("INFO %0d slot choices, first wide symbol issues in the first free slot at least %0d to %0d clocks after it is sent",
               board.slot_choices, board.slot_wait_low, board.slot_wait_high);
    end
    $display("INFO %0d symbols into idle lanes, each %0d clocks to its decision", board.quiet_checked, board.quiet_latency);
    $display("INFO slicer error power reduced by the canceller: %0.1f dB over %0d burst decisions",
             board.meter.gain_db(), board.meter.count);
    $display("INFO %0d decisions cancelled and %0d uncancelled; kind required of %0d and %0d of them, free for %0d",
             board.kind_seen[0], board.kind_seen[1], board.kind_required[0], board.kind_required[1], board.kind_free);
    if (board.uncancelled_latency.size() > 0) begin
      $display("INFO %0d uncancelled symbols alone in their lane, %0d to %0d clocks to their decision", board.uncancelled_latency.size(),
               board.uncancelled_latency.min()[0], board.uncancelled_latency.max()[0]);
    end
    if (ties_planned > 0) begin
      $display("INFO %0d of %0d symbols meet an early product within two of the rounding tie", tie_count, ties_planned);
      if (8 * tie_count < 7 * ties_planned) bench_fail("plan: too few early products at the rounding tie");
    end
    check_run();
    check_lane_ports();

    // Figures
    if (print_loop) begin
      if (board.loops_seen == 0) bench_fail("no loop measured");
      $display("FIGURE loop_clocks %0d", board.max_loop);
      if (board.max_loop > 27) bench_fail($sformatf("loop of %0d clocks", board.max_loop));
    end
    if (print_rate) begin
      $display("INFO every lane holds a backlog from clock %0d to %0d", board.best_start, board.best_end);
      if (board.best_end - board.best_start < 4000) bench_fail("backlog window shorter than 4000 clocks");
      lowest_rate = 1 << 30;
      for (int l = 0; l < 4; l++) begin
        int count;
        rate = board.lane_rate(l, count);
        $display("INFO lane %0d: %0d decisions in the window, %0d ksym/s", l, count, rate);
        if (rate < lowest_rate) lowest_rate = rate;
      end
      $display("FIGURE lane_rate_ksps %0d", lowest_rate);
      if (lowest_rate < lane_rate_ksps(STAGE_UNITS)) bench_fail($sformatf("lane rate %0d ksym/s", lowest_rate));
    end
    latency = -1;
    for (int d = 1; d <= 4; d++) if (cap_matches[d] > 100) latency = d;
    $display("FIGURE capture_latency_cycles %0d", latency);
    if (latency != 2) bench_fail($sformatf("capture latency %0d", latency));

    if (automatic_from >= 0) check_automatic_intervals();

    if (board.errors == 0 && bench_errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL (%0d scoreboard errors, %0d bench errors)", board.errors, bench_errors);
      $error("bench failed");
    end
    $finish;
  end

  // Checks that only some runs can make
  task automatic check_run();
    int low;

    // Uncancelled symbols beside running wide channels, with in_ready high all the while
    if (steady_uncancelled > 0) begin
      $display("INFO %0d symbols planned uncancelled while every slot is owned", steady_uncancelled);
      if (board.kind_required[1] < steady_uncancelled) begin
        bench_fail($sformatf("only %0d symbols judged as due uncancelled, %0d planned", board.kind_required[1], steady_uncancelled));
      end
      if (board.uncancelled_latency.size() == 0) bench_fail("no uncancelled symbol alone in its lane");
    end

    // Symbols that met a release at the head of the narrow FIFO
    if (release_trials > 0) begin
      for (int l = 0; l < 4; l++) begin
        $display("INFO lane %0d: %0d of %0d trials sent the narrow symbol into the scheduler in the clock of the owner's last slot issue or the clock before",
                 l, board.release_heads[l], release_trials);
        if (board.release_heads[l] == 0) bench_fail($sformatf("plan: no trial reached the release clock in lane %0d", l));
      end
    end

    // Hold in_ready high while every slot is owned, at both stage unit counts
    if (ready_from >= 0 && lane_port_checks > 0) begin
      for (int l = 0; l < 4; l++) begin
        if (!ready_lanes[l]) continue;
        low = lane_ready_low_between(l, ready_from, ready_to);
        $display("INFO lane %0d: in_ready low in %0d clocks from clock %0d to %0d", l, low, ready_from, ready_to);
        if (low > 0) begin
          bench_fail($sformatf("lane %0d in_ready low in %0d clocks while every slot is owned, first at clock %0d", l, low,
                               first_ready_low(l, ready_from, ready_to)));
          if (trace) foreach (lane_ready_low[l][i]) $display("TRACE lane %0d in_ready low at clock %0d", l, lane_ready_low[l][i]);
        end
      end
    end

    // New slot owners run their loop
    foreach (loops_planned[g]) begin
      if (loops_planned[g] == 0) continue;
      if (board.loops_of[g] < loops_planned[g]) begin
        bench_fail($sformatf("context %0d ran %0d loops as a slot owner, %0d planned", g, board.loops_of[g], loops_planned[g]));
      end
    end

    // Every lane's count of uncancelled decisions saturates
    if (test_name == "overflow" && $test$plusargs("saturate")) begin
      for (int n = 0; n < 4; n++) begin
        bit saturated;
        saturated = 0;
        for (int k = 0; k < board.readouts[n].size(); k++) if (board.readouts[n][k].uncancelled == 65535) saturated = 1;
        if (!saturated) bench_fail($sformatf("lane %0d count of uncancelled decisions never saturated", n));
      end
    end
  endtask

  // Words at the lanes' own ports, where the build binds their check
  task automatic check_lane_ports();
    int youngest;
    int oldest;
    if (lane_port_checks == 0) begin
      $display("INFO lane ports not checked in this build");
      return;
    end
    $display("INFO lane ports: %0d symbols and %0d markers taken, %0d words out", lane_symbols_taken, lane_markers_taken,
             lane_words_out);
    if (lane_reset_markers.size() > 0) begin
      $display("INFO %0d markers in a lane at a reset, taken %0d to %0d clocks before it", lane_reset_markers.size(),
               lane_reset_markers.min()[0], lane_reset_markers.max()[0]);
    end
    if (lane_port_checks != 4) bench_fail($sformatf("%0d lane port checks bound, expected 4", lane_port_checks));
    if (lane_port_errors > 0) bench_fail($sformatf("%0d errors at the lane ports", lane_port_errors));
  endtask

  // Automatic intervals of 1024 and then 2048 clocks beside decisions, which can delay the
  // start of a read-out, and of 1024 clocks without them
  task automatic check_automatic_intervals();
    check_interval_spacing(automatic_from, automatic_to, 1024, 32);
    check_interval_spacing(automatic_to, longer_to, 2048, 32);
    check_interval_spacing(quiet_from, quiet_to, 1024, 1);
  endtask

  task automatic check_interval_spacing(int from, int to, int length, int tolerance);
    int starts[$];
    for (int k = 0; k < board.readouts[0].size(); k++) begin
      if (board.readouts[0][k].first_time > from && board.readouts[0][k].first_time < to + SWITCH_WINDOW) begin
        starts.push_back(board.readouts[0][k].first_time);
      end
    end
    $display("INFO %0d automatic read-outs of %0d clocks", starts.size(), length);
    if (starts.size() < 2) bench_fail($sformatf("%0d automatic read-outs of %0d clocks", starts.size(), length));
    for (int k = 1; k < starts.size(); k++) begin
      if (starts[k] - starts[k - 1] < length - tolerance || starts[k] - starts[k - 1] > length + tolerance) begin
        bench_fail($sformatf("automatic read-outs %0d clocks apart, expected %0d", starts[k] - starts[k - 1], length));
      end
    end
  endtask

  // Watchdog
  initial begin
    #(2000000.0 * 7.2337);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
