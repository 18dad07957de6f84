// Canceller reference model
package icf_model_pkg;

  localparam int STAGES = 16;
  localparam int LANE_CONTEXTS = 32;
  localparam int LANES = 4;
  localparam int GLOBAL_CONTEXTS = 128;
  localparam int STATS_MAX = 32'h7fff_ffff;

  // Input word kinds and configuration opcodes
  localparam int KIND_SYMBOL = 0;
  localparam int KIND_CONFIG = 1;
  localparam int OP_MAP = 1;
  localparam int OP_SETTINGS = 2;
  localparam int OP_CLEAR = 3;
  localparam int OP_STATS = 4;

  // Output word kinds
  localparam int OUT_DECISION = 0;
  localparam int OUT_STATISTICS = 1;
  localparam int OUT_STATUS = 2;
  localparam int OUT_UNCANCELLED = 3;

  // Lane word kinds
  localparam int LANE_SYMBOL = 0;
  localparam int LANE_SETTINGS = 1;
  localparam int LANE_CLEAR = 2;
  localparam int LANE_MARKER = 3;
  localparam int LANE_OUT_DECISION = 0;
  localparam int LANE_OUT_UNCANCELLED = 1;
  localparam int LANE_OUT_MARKER = 3;

  // Issue calendar
  localparam int FRAME = 27;
  localparam int CONTEXT_SPACING = 24;
  localparam int SLOT_SPACING = 9;
  localparam int FIRST_WAIT = 12;

  function automatic int slot_count(int stage_units);
    return (stage_units == 1) ? 1 : 3;
  endfunction

  function automatic int start_spacing(int stage_units);
    return 16 / stage_units;
  endfunction

  // Narrow starts per second of one lane with no wide channel, in ksym/s
  function automatic int lane_rate_ksps(int stage_units);
    return 138240 / start_spacing(stage_units);
  endfunction

  typedef struct {
    int z_re;
    int z_im;
    int d_re;
    int d_im;
    int index_i;
    int index_q;
    int e_re;
    int e_im;
    int v_re;
    int v_im;
    bit gap;
    int power;
  } decision_t;

  // Arithmetic helpers
  function automatic int sat(longint x, int width);
    longint high;
    longint low;
    high = (64'sd1 <<< (width - 1)) - 1;
    low = -(64'sd1 <<< (width - 1));
    if (x > high) return int'(high);
    if (x < low) return int'(low);
    return int'(x);
  endfunction

  function automatic longint r15(longint x);
    return (x + (64'sd1 <<< 14)) >>> 15;
  endfunction

  function automatic int log8(longint e);
    int leading_one;
    longint fraction;
    if (e <= 0) return 0;
    leading_one = 0;
    for (int bit_index = 62; bit_index >= 0; bit_index--) begin
      if (e[bit_index]) begin
        leading_one = bit_index;
        break;
      end
    end
    if (leading_one >= 3) fraction = (e >> (leading_one - 3)) & 7;
    else fraction = (e << (3 - leading_one)) & 7;
    return 8 * leading_one + int'(fraction);
  endfunction

  function automatic int sign_extend(longint value, int width);
    longint masked;
    masked = value & ((64'sd1 <<< width) - 1);
    if (masked[width-1]) masked = masked - (64'sd1 <<< width);
    return int'(masked);
  endfunction

  // Constellation table
  function automatic int levels_of(int constellation);
    case (constellation)
      0: return 2;
      1: return 4;
      2: return 6;
      3: return 8;
      4: return 12;
      default: return 16;
    endcase
  endfunction

  function automatic int half_spacing_log2(int constellation);
    case (constellation)
      0: return 10;
      1: return 9;
      2: return 8;
      3: return 8;
      default: return 7;
    endcase
  endfunction

  function automatic int slice_axis(int x, int constellation);
    int level;
    int top;
    top = levels_of(constellation) - 1;
    level = 2 * (x >>> (half_spacing_log2(constellation) + 1)) + 1;
    if (level > top) level = top;
    if (level < -top) level = -top;
    return level;
  endfunction

  function automatic int magnitude(int x);
    return (x < 0) ? -x : x;
  endfunction

  function automatic int sign_of(int x);
    return (x < 0) ? -1 : 1;
  endfunction

  // Slice one corrected symbol to its levels
  function automatic void slice(input int constellation, input int z_re, input int z_im,
                                output int level_i, output int level_q);
    level_i = slice_axis(z_re, constellation);
    level_q = slice_axis(z_im, constellation);

    // Move cross corners one axis inward
    if (constellation == 2 && magnitude(level_i) == 5 && magnitude(level_q) == 5) begin
      if (magnitude(z_re) > magnitude(z_im)) level_q = sign_of(level_q) * 3;
      else level_i = sign_of(level_i) * 3;
    end
    if (constellation == 4 && magnitude(level_i) >= 9 && magnitude(level_q) >= 9) begin
      if (magnitude(z_re) > magnitude(z_im)) level_q = sign_of(level_q) * 7;
      else level_i = sign_of(level_i) * 7;
    end
  endfunction

  // One lane context
  class icf_context;
    int k_re[STAGES];
    int k_im[STAGES];
    int bd_re[STAGES];
    int bd_im[STAGES];
    int pw[STAGES];
    int p_re;
    int p_im;
    int constellation;
    int step;
    bit wide;
    bit clear_pending;

    function new();
      reset();
    endfunction

    // Apply the reset values of the scheduler's tables
    function void reset();
      constellation = 0;
      step = 0;
      wide = 0;
      clear_pending = 1;
    endfunction

    function void copy_from(icf_context other);
      k_re = other.k_re;
      k_im = other.k_im;
      bd_re = other.bd_re;
      bd_im = other.bd_im;
      pw = other.pw;
      p_re = other.p_re;
      p_im = other.p_im;
      constellation = other.constellation;
      step = other.step;
      wide = other.wide;
      clear_pending = other.clear_pending;
    endfunction

    function icf_context clone();
      icf_context twin;
      twin = new();
      twin.copy_from(this);
      return twin;
    endfunction

    function void apply_settings(int new_constellation, int new_step, bit new_wide);
      constellation = new_constellation;
      step = new_step;
      wide = new_wide;
    endfunction

    function void apply_clear();
      clear_pending = 1;
    endfunction

    // Slice a corrected symbol with the context's constellation
    function decision_t decide(int y_re, int y_im, bit gap, int prediction_re, int prediction_im);
      decision_t result;
      int level_i;
      int level_q;
      int levels;
      result.gap = gap;
      result.z_re = sat(longint'(y_re) - prediction_re, 12);
      result.z_im = sat(longint'(y_im) - prediction_im, 12);
      slice(constellation, result.z_re, result.z_im, level_i, level_q);
      levels = levels_of(constellation);
      result.d_re = level_i <<< half_spacing_log2(constellation);
      result.d_im = level_q <<< half_spacing_log2(constellation);
      result.index_i = (level_i + levels - 1) / 2;
      result.index_q = (level_q + levels - 1) / 2;
      result.e_re = sat(longint'(result.z_re) - result.d_re, 11);
      result.e_im = sat(longint'(result.z_im) - result.d_im, 11);
      result.power = gap ? 0 : (result.e_re * result.e_re + result.e_im * result.e_im) >> 4;
      result.v_re = 0;
      result.v_im = 0;
      return result;
    endfunction

    // Slice a symbol without prediction or training. A pending clear stays for the next
    // cancelled symbol.
    function decision_t process_uncancelled(int y_re, int y_im, bit gap);
      return decide(y_re, y_im, gap, 0, 0);
    endfunction

    // Slice one symbol and run the lattice update
    function decision_t process(int y_re, int y_im, bit gap);
      decision_t result;
      int f_re;
      int f_im;
      int b_re;
      int b_im;
      int f_next_re;
      int f_next_im;
      int b_next_re;
      int b_next_im;
      longint a_re;
      longint a_im;
      longint t_re;
      longint t_im;
      longint t_sum_re;
      longint t_sum_im;
      longint g_re;
      longint g_im;
      longint energy;
      int shift;
      int update_re;
      int update_im;
      int difference;
      int k_read_re;
      int k_read_im;
      int bd_read_re;
      int bd_read_im;

      // Start from zero after a clear
      if (clear_pending) begin
        for (int m = 0; m < STAGES; m++) begin
          k_re[m] = 0;
          k_im[m] = 0;
          bd_re[m] = 0;
          bd_im[m] = 0;
          pw[m] = 0;
        end
        p_re = 0;
        p_im = 0;
        clear_pending = 0;
      end

      // Correct and slice
      result = decide(y_re, y_im, gap, p_re, p_im);

      // Form the noise sample
      if (gap) begin
        result.v_re = y_re;
        result.v_im = y_im;
      end else begin
        result.v_re = sat(longint'(y_re) - result.d_re, 12);
        result.v_im = sat(longint'(y_im) - result.d_im, 12);
      end

      // Run the sixteen stages on the values as read
      f_re = result.v_re;
      f_im = result.v_im;
      b_re = result.v_re;
      b_im = result.v_im;
      t_sum_re = 0;
      t_sum_im = 0;
      for (int m = 0; m < STAGES; m++) begin
        k_read_re = k_re[m];
        k_read_im = k_im[m];
        bd_read_re = bd_re[m];
        bd_read_im = bd_im[m];

        // Early product and forward error
        a_re = r15(longint'(k_read_re) * bd_read_re + longint'(k_read_im) * bd_read_im);
        a_im = r15(longint'(k_read_re) * bd_read_im - longint'(k_read_im) * bd_read_re);
        f_next_re = sat(f_re + a_re, 12);
        f_next_im = sat(f_im + a_im, 12);

        // Backward error
        b_next_re = sat(bd_read_re + r15(longint'(k_read_re) * f_re - longint'(k_read_im) * f_im), 12);
        b_next_im = sat(bd_read_im + r15(longint'(k_read_re) * f_im + longint'(k_read_im) * f_re), 12);

        // Prediction term
        t_re = r15(longint'(k_read_re) * b_re + longint'(k_read_im) * b_im);
        t_im = r15(longint'(k_read_re) * b_im - longint'(k_read_im) * b_re);
        t_sum_re += t_re;
        t_sum_im += t_im;

        // Gradient and normalized step
        g_re = longint'(f_next_re) * bd_read_re + longint'(f_next_im) * bd_read_im
             + longint'(b_next_re) * f_re + longint'(b_next_im) * f_im;
        g_im = longint'(f_next_re) * bd_read_im - longint'(f_next_im) * bd_read_re
             + longint'(b_next_im) * f_re - longint'(b_next_re) * f_im;

        shift = (pw[m] >> 3) + step - 12;
        if (shift < 0) shift = 0;
        update_re = sat(g_re >>> shift, 12);
        update_im = sat(g_im >>> shift, 12);

        // Input power
        energy = longint'(f_re) * f_re + longint'(f_im) * f_im
               + longint'(bd_read_re) * bd_read_re + longint'(bd_read_im) * bd_read_im;
        difference = sign_extend(log8(energy) - pw[m], 10);

        // Write the stage back
        k_re[m] = sat(longint'(k_read_re) - update_re, 16);
        k_im[m] = sat(longint'(k_read_im) - update_im, 16);
        bd_re[m] = b_re;
        bd_im[m] = b_im;
        pw[m] = (pw[m] + (difference >>> 3)) & 8'hff;

        f_re = f_next_re;
        f_im = f_next_im;
        b_re = b_next_re;
        b_im = b_next_im;
      end

      // Store the next prediction
      p_re = sat(-t_sum_re, 12);
      p_im = sat(-t_sum_im, 12);
      return result;
    endfunction
  endclass

  // Decision word bits 30:0
  function automatic logic [30:0] decision_field(decision_t result);
    logic [30:0] field;
    field[30] = result.gap;
    field[29:26] = result.index_i[3:0];
    field[25:22] = result.index_q[3:0];
    field[21:11] = result.e_re[10:0];
    field[10:0] = result.e_im[10:0];
    return field;
  endfunction

  // Input word builders
  function automatic logic [31:0] symbol_word(int context_number, bit gap, int y_re, int y_im);
    return {2'd0, context_number[4:0], gap, y_re[11:0], y_im[11:0]};
  endfunction

  function automatic logic [31:0] map_word(int global_context, bit enable, int lane, int lane_context);
    return {2'd1, 4'd1, global_context[6:0], enable, lane[1:0], lane_context[4:0], 11'd0};
  endfunction

  function automatic logic [31:0] settings_word(int context_number, int constellation, int step, bit wide);
    return {2'd1, 4'd2, context_number[4:0], constellation[2:0], step[2:0], wide, 14'd0};
  endfunction

  function automatic logic [31:0] clear_word(int context_number);
    return {2'd1, 4'd3, context_number[4:0], 21'd0};
  endfunction

  function automatic logic [31:0] stats_word(bit switch_now, bit automatic_on, int interval_code);
    return {2'd1, 4'd4, switch_now, automatic_on, interval_code[3:0], 20'd0};
  endfunction

  // Routing table and reverse table
  class icf_route_model;
    bit valid[GLOBAL_CONTEXTS];
    int lane[GLOBAL_CONTEXTS];
    int lane_context[GLOBAL_CONTEXTS];
    int owner[LANES][LANE_CONTEXTS];

    function new();
      reset();
    endfunction

    function void reset();
      foreach (valid[g]) valid[g] = 0;
      foreach (owner[l, c]) owner[l][c] = -1;
    endfunction

    // Unmap g and the owner of the target, then map g
    function void map(int g, bit enable, int target_lane, int target_context);
      int previous;
      if (valid[g]) begin
        owner[lane[g]][lane_context[g]] = -1;
        valid[g] = 0;
      end
      if (!enable) return;
      previous = owner[target_lane][target_context];
      if (previous >= 0) valid[previous] = 0;
      valid[g] = 1;
      lane[g] = target_lane;
      lane_context[g] = target_context;
      owner[target_lane][target_context] = g;
    endfunction

    function int tag_of(int l, int c);
      return owner[l][c];
    endfunction
  endclass

  // Error statistics of one global context over time
  class icf_stats_model;
    int times[$];
    longint sums[$];

    function void reset();
      times.delete();
      sums.delete();
    endfunction

    // Record one burst decision at its output clock
    function void add(int when, int power);
      longint total;
      total = (sums.size() == 0) ? 0 : sums[$];
      times.push_back(when);
      sums.push_back(total + power);
    endfunction

    // Sum of the decisions output before a clock
    function longint sum_before(int when);
      int low;
      int high;
      int middle;
      if (times.size() == 0 || times[0] >= when) return 0;
      low = 0;
      high = times.size() - 1;
      while (low < high) begin
        middle = (low + high + 1) / 2;
        if (times[middle] < when) low = middle;
        else high = middle - 1;
      end
      return sums[low];
    endfunction

    function longint between(int from, int to);
      longint total;
      total = sum_before(to) - sum_before(from);
      return (total > STATS_MAX) ? STATS_MAX : total;
    endfunction
  endclass

endpackage
