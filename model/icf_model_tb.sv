// Reference model self-test
module icf_model_tb;

  import icf_model_pkg::*;
  import icf_stimulus_pkg::*;

  int failures = 0;

  task automatic expect_equal(string what, longint seen, longint expected);
    if (seen !== expected) begin
      $display("FAIL %s: expected %0d, seen %0d", what, expected, seen);
      failures++;
    end
  endtask

  // Check the helper functions on known values
  task automatic check_helpers();
    $display("checking helpers");
    expect_equal("log8(0)", log8(0), 0);
    expect_equal("log8(1)", log8(1), 0);
    expect_equal("log8(2)", log8(2), 8);
    expect_equal("log8(3)", log8(3), 12);
    expect_equal("log8(15)", log8(15), 31);
    expect_equal("log8(2**24)", log8(64'd1 << 24), 192);
    expect_equal("log8(2**25-1)", log8((64'd1 << 25) - 1), 199);
    expect_equal("r15(16384)", r15(16384), 1);
    expect_equal("r15(16383)", r15(16383), 0);
    expect_equal("r15(-16384)", r15(-16384), 0);
    expect_equal("r15(-16385)", r15(-16385), -1);
    expect_equal("sat(2048,12)", sat(2048, 12), 2047);
    expect_equal("sat(-2049,12)", sat(-2049, 12), -2048);
    expect_equal("sat(-1024,11)", sat(-1024, 11), -1024);
    expect_equal("sat(1024,11)", sat(1024, 11), 1023);
  endtask

  // Count the distinct decisions of each constellation over a grid
  task automatic check_slicer();
    int expected_points[6] = '{4, 16, 32, 64, 128, 256};
    int codes[6] = '{0, 1, 2, 3, 4, 5};
    bit seen_point[int];
    int level_i;
    int level_q;
    int levels;
    int a_log2;

    $display("checking slicer");
    foreach (codes[n]) begin
      seen_point.delete();
      levels = levels_of(codes[n]);
      a_log2 = half_spacing_log2(codes[n]);
      for (int x = -2048; x < 2048; x += 16) begin
        for (int y = -2048; y < 2048; y += 16) begin
          slice(codes[n], x, y, level_i, level_q);
          if ((level_i & 1) == 0 || magnitude(level_i) > levels - 1 || (level_q & 1) == 0
              || magnitude(level_q) > levels - 1) begin
            $display("FAIL slicer code %0d gave level %0d,%0d", codes[n], level_i, level_q);
            failures++;
          end
          seen_point[level_i * 64 + level_q] = 1;
        end
      end
      expect_equal($sformatf("points of code %0d", codes[n]), seen_point.num(), expected_points[n]);

      // Every point slices to itself
      foreach (seen_point[key]) begin
        int point_i;
        int point_q;
        point_q = ((key % 64) + 64 + 32) % 64 - 32;
        point_i = (key - point_q) / 64;
        slice(codes[n], point_i <<< a_log2, point_q <<< a_log2, level_i, level_q);
        expect_equal($sformatf("code %0d point %0d,%0d I", codes[n], point_i, point_q), level_i, point_i);
        expect_equal($sformatf("code %0d point %0d,%0d Q", codes[n], point_i, point_q), level_q, point_q);
      end
    end

    // Check the cross corners and the 13-bit magnitude
    slice(2, -2048, -2040, level_i, level_q);
    expect_equal("32-QAM corner I", level_i, -5);
    expect_equal("32-QAM corner Q", level_q, -3);
    slice(2, 1300, 1400, level_i, level_q);
    expect_equal("32-QAM corner I low", level_i, 3);
    expect_equal("32-QAM corner Q low", level_q, 5);
    slice(4, 1400, -1300, level_i, level_q);
    expect_equal("128-QAM corner I", level_i, 11);
    expect_equal("128-QAM corner Q", level_q, -7);
    slice(4, -2048, 2047, level_i, level_q);
    expect_equal("128-QAM -2048 I", level_i, -11);
    expect_equal("128-QAM -2048 Q", level_q, 7);
    slice(0, -1, 0, level_i, level_q);
    expect_equal("QPSK -1", level_i, -1);
    expect_equal("QPSK 0", level_q, 1);
  endtask

  // Check a clear and the first symbol of a context by hand
  task automatic check_first_symbol();
    icf_context context_state;
    decision_t result;
    $display("checking first symbol");
    context_state = new();
    context_state.apply_settings(1, 3, 0);
    result = context_state.process(700, -300, 0);
    expect_equal("first z I", result.z_re, 700);
    expect_equal("first d I", result.d_re, 512);
    expect_equal("first d Q", result.d_im, -512);
    expect_equal("first index I", result.index_i, 2);
    expect_equal("first index Q", result.index_q, 1);
    expect_equal("first e I", result.e_re, 188);
    expect_equal("first e Q", result.e_im, 212);
    expect_equal("first power", result.power, (188 * 188 + 212 * 212) >> 4);
    expect_equal("first bd I", context_state.bd_re[0], 188);
    expect_equal("first bd of stage 16", context_state.bd_im[15], 0);
    expect_equal("first pw", context_state.pw[0], 0 + ((log8(188 * 188 + 212 * 212) - 0) >>> 3));
    expect_equal("first prediction", context_state.p_re, 0);

    // A clear makes the next symbol start from zero again
    void'(context_state.process(100, 100, 1));
    context_state.apply_clear();
    result = context_state.process(700, -300, 0);
    expect_equal("cleared e I", result.e_re, 188);
    expect_equal("cleared e Q", result.e_im, 212);
  endtask

  // Uncancelled symbols slice y itself and leave the context as it was
  task automatic check_uncancelled();
    icf_context state;
    icf_context saved;
    icf_context twin;
    icf_channel_source source;
    decision_t result;
    decision_t expected;
    int y_re;
    int y_im;
    bit gap;

    $display("checking uncancelled symbols");
    state = new();
    state.apply_settings(3, 2, 1);
    source = new(3, 200.0, 0.09, 4, 0);
    for (int n = 0; n < 60; n++) begin
      source.next(y_re, y_im, gap);
      void'(state.process(y_re, y_im, gap));
    end
    expect_equal("trained prediction is not zero", (state.p_re != 0 || state.p_im != 0), 1);

    // Slice with p = 0 and keep the stored state
    saved = state.clone();
    result = state.process_uncancelled(700, -1900, 0);
    expect_equal("uncancelled z I", result.z_re, 700);
    expect_equal("uncancelled z Q", result.z_im, -1900);
    expect_equal("uncancelled d I", result.d_re, 768);
    expect_equal("uncancelled d Q", result.d_im, -1792);
    expect_equal("uncancelled e I", result.e_re, -68);
    expect_equal("uncancelled e Q", result.e_im, -108);
    expect_equal("uncancelled power", result.power, (68 * 68 + 108 * 108) >> 4);
    expect_equal("uncancelled gap power", state.process_uncancelled(700, -1900, 1).power, 0);
    expect_equal("prediction kept", state.p_re == saved.p_re && state.p_im == saved.p_im, 1);
    for (int m = 0; m < STAGES; m++) begin
      expect_equal($sformatf("stage %0d kept", m + 1),
                   state.k_re[m] == saved.k_re[m] && state.k_im[m] == saved.k_im[m]
                   && state.bd_re[m] == saved.bd_re[m] && state.bd_im[m] == saved.bd_im[m]
                   && state.pw[m] == saved.pw[m], 1);
    end

    // A cancelled symbol after an uncancelled one sees the state as before it
    source.next(y_re, y_im, gap);
    twin = saved.clone();
    expected = twin.process(y_re, y_im, gap);
    result = state.process(y_re, y_im, gap);
    expect_equal("cancelled after uncancelled", decision_field(result) == decision_field(expected), 1);

    // A clear carried by an uncancelled symbol waits for the next cancelled one
    state.apply_clear();
    void'(state.process_uncancelled(100, 100, 0));
    void'(state.process_uncancelled(-100, 300, 1));
    expect_equal("clear still pending", state.clear_pending, 1);
    twin = new();
    twin.apply_settings(3, 2, 1);
    source.next(y_re, y_im, gap);
    expected = twin.process(y_re, y_im, gap);
    result = state.process(y_re, y_im, gap);
    expect_equal("cleared after uncancelled", decision_field(result) == decision_field(expected), 1);
    expect_equal("clear taken", state.clear_pending, 0);
  endtask

  // Check the calendar figures of both sizes
  task automatic check_calendar();
    $display("checking calendar figures");
    expect_equal("slots, one unit", slot_count(1), 1);
    expect_equal("slots, two units", slot_count(2), 3);
    expect_equal("spacing, one unit", start_spacing(1), 16);
    expect_equal("spacing, two units", start_spacing(2), 8);
    expect_equal("rate, one unit", lane_rate_ksps(1), 8640);
    expect_equal("rate, two units", lane_rate_ksps(2), 17280);
  endtask

  // Run one channel and measure the slicer error
  task automatic run_channel(string name, int constellation, int step, real amplitude, real frequency,
                             int mode, real minimum_db);
    icf_context context_state;
    icf_channel_source source;
    icf_error_meter meter;
    decision_t result;
    int y_re;
    int y_im;
    bit gap;

    context_state = new();
    context_state.apply_settings(constellation, step, 0);
    source = new(constellation, amplitude, frequency, 6, mode);
    meter = new();
    for (int n = 0; n < 3000; n++) begin
      source.next(y_re, y_im, gap);
      result = context_state.process(y_re, y_im, gap);
      if (n >= 1500) meter.add(constellation, y_re, y_im, result);
    end
    $display("INFO %s: slicer error reduced by %0.1f dB", name, meter.gain_db());
    if (meter.gain_db() < minimum_db) begin
      $display("FAIL %s: reduction below %0.1f dB", name, minimum_db);
      failures++;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    check_helpers();
    check_slicer();
    check_first_symbol();
    check_uncancelled();
    check_calendar();
    run_channel("QPSK, tone at 0.07", 0, 2, 400.0, 0.07, 1, 10.0);
    run_channel("64-QAM, tone at -0.19", 3, 2, 150.0, -0.19, 1, 6.0);
    run_channel("256-QAM, tone at 0.31", 5, 3, 60.0, 0.31, 1, 3.0);
    run_channel("16-QAM, gaps only", 1, 2, 300.0, 0.11, 2, 10.0);
    run_channel("QPSK, bursts only", 0, 2, 400.0, 0.05, 0, 10.0);

    if (failures == 0) $display("MODEL PASS");
    else $display("MODEL FAIL %0d", failures);
    $finish;
  end

endmodule
