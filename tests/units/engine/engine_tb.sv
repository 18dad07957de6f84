// Lattice engine testbench

module engine_tb #(
  parameter int STAGE_UNITS = 1
);

  localparam int CONTEXTS = 32;
  localparam int STAGES = 16;
  localparam int PASS_STAGES = 8;
  localparam int REISSUE = 24;
  localparam int START_SPACING = 16 / STAGE_UNITS;
  localparam int ROTATION = (REISSUE + START_SPACING - 1) / START_SPACING;
  localparam int NOISE = 3;
  localparam int WRITE = 8;
  localparam int SYMBOLS = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // Drive the issue as the scheduler's registers do
  logic        start_valid = 1'b0;
  logic [4:0]  start_ctx = '0;
  logic        start_clear = 1'b0;
  logic [2:0]  start_step = '0;
  logic [4:0]  read_ctx;

  // Deliver the noise sample as the slicer does, into the lane's hold register
  logic               noise_valid = 1'b0;
  logic signed [11:0] noise_i = '0;
  logic signed [11:0] noise_q = '0;
  logic signed [11:0] hold_i;
  logic signed [11:0] hold_q;

  always_ff @(posedge clk) begin
    if (noise_valid) begin
      hold_i <= noise_i;
      hold_q <= noise_q;
    end
  end

  // Instantiate the engine as the lane does
  logic               su0_next_valid;
  logic [4:0]         su0_next_ctx;
  logic               su0_next_clear;
  logic [2:0]         su0_next_step;
  logic signed [11:0] su0_f_i;
  logic signed [11:0] su0_f_q;
  logic signed [11:0] su0_b_i;
  logic signed [11:0] su0_b_q;
  logic               su0_term_valid;
  logic [3:0]         su0_term_stage;
  logic [4:0]         su0_term_ctx;
  logic signed [13:0] su0_term_i;
  logic signed [13:0] su0_term_q;
  logic               last_valid;
  logic [3:0]         last_stage;
  logic [4:0]         last_ctx;
  logic signed [13:0] last_i;
  logic signed [13:0] last_q;
  logic signed [11:0] pred_i;
  logic signed [11:0] pred_q;

  icf_stage_unit #(
    .FIRST_PASS (0),
    .PASSES     (2 / STAGE_UNITS)
  ) u_su0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .start_valid (start_valid),
    .start_ctx   (start_ctx),
    .start_clear (start_clear),
    .start_step  (start_step),
    .f_in_i      (hold_i),
    .f_in_q      (hold_q),
    .b_in_i      (hold_i),
    .b_in_q      (hold_q),
    .next_valid  (su0_next_valid),
    .next_ctx    (su0_next_ctx),
    .next_clear  (su0_next_clear),
    .next_step   (su0_next_step),
    .f_out_i     (su0_f_i),
    .f_out_q     (su0_f_q),
    .b_out_i     (su0_b_i),
    .b_out_q     (su0_b_q),
    .term_valid  (su0_term_valid),
    .term_stage  (su0_term_stage),
    .term_ctx    (su0_term_ctx),
    .term_i      (su0_term_i),
    .term_q      (su0_term_q)
  );

  // Reach the pass 1 memory in either unit. The probes show each memory's
  // ports, and the words are loaded into its banks once pass1_loading is set.
  logic [63:0] pass1_words [256];
  bit          pass1_loading = 1'b0;
  logic        probe_rd_en [2];
  logic [7:0]  probe_rd_addr [2];
  logic        probe_wr_en [2];
  logic [7:0]  probe_wr_addr [2];
  logic [63:0] probe_wr_data [2];

  assign probe_rd_en[0] = u_su0.u_mem0.rd_en;
  assign probe_rd_addr[0] = u_su0.u_mem0.rd_addr;
  assign probe_wr_en[0] = u_su0.u_mem0.wr_en;
  assign probe_wr_addr[0] = u_su0.u_mem0.wr_addr;
  assign probe_wr_data[0] = u_su0.u_mem0.wr_data;

  if (STAGE_UNITS == 2) begin : g_units
    logic               su1_next_valid;
    logic [4:0]         su1_next_ctx;
    logic               su1_next_clear;
    logic [2:0]         su1_next_step;
    logic signed [11:0] su1_f_i;
    logic signed [11:0] su1_f_q;
    logic signed [11:0] su1_b_i;
    logic signed [11:0] su1_b_q;

    icf_stage_unit #(
      .FIRST_PASS (1),
      .PASSES     (1)
    ) u_su1 (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .test_mode   (1'b0),
      .start_valid (su0_next_valid),
      .start_ctx   (su0_next_ctx),
      .start_clear (su0_next_clear),
      .start_step  (su0_next_step),
      .f_in_i      (su0_f_i),
      .f_in_q      (su0_f_q),
      .b_in_i      (su0_b_i),
      .b_in_q      (su0_b_q),
      .next_valid  (su1_next_valid),
      .next_ctx    (su1_next_ctx),
      .next_clear  (su1_next_clear),
      .next_step   (su1_next_step),
      .f_out_i     (su1_f_i),
      .f_out_q     (su1_f_q),
      .b_out_i     (su1_b_i),
      .b_out_q     (su1_b_q),
      .term_valid  (last_valid),
      .term_stage  (last_stage),
      .term_ctx    (last_ctx),
      .term_i      (last_i),
      .term_q      (last_q)
    );

    assign probe_rd_en[1] = u_su1.u_mem1.rd_en;
    assign probe_rd_addr[1] = u_su1.u_mem1.rd_addr;
    assign probe_wr_en[1] = u_su1.u_mem1.wr_en;
    assign probe_wr_addr[1] = u_su1.u_mem1.wr_addr;
    assign probe_wr_data[1] = u_su1.u_mem1.wr_data;

    initial begin
      wait (pass1_loading);
      for (int addr = 0; addr < 256; addr++) begin
        u_su1.u_mem1.u_bank_a.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr] = pass1_words[addr][63:32];
        u_su1.u_mem1.u_bank_b.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr] = pass1_words[addr][31:0];
      end
    end
  end else begin : g_units
    assign last_valid = su0_term_valid && su0_term_stage[3];
    assign last_stage = su0_term_stage;
    assign last_ctx = su0_term_ctx;
    assign last_i = su0_term_i;
    assign last_q = su0_term_q;

    assign probe_rd_en[1] = u_su0.u_mem1.rd_en;
    assign probe_rd_addr[1] = u_su0.u_mem1.rd_addr;
    assign probe_wr_en[1] = u_su0.u_mem1.wr_en;
    assign probe_wr_addr[1] = u_su0.u_mem1.wr_addr;
    assign probe_wr_data[1] = u_su0.u_mem1.wr_data;

    initial begin
      wait (pass1_loading);
      for (int addr = 0; addr < 256; addr++) begin
        u_su0.u_mem1.u_bank_a.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr] = pass1_words[addr][63:32];
        u_su0.u_mem1.u_bank_b.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr] = pass1_words[addr][31:0];
      end
    end
  end

  icf_pred_acc u_pred (
    .clk         (clk),
    .rst_n       (rst_n),
    .first_valid (su0_term_valid && !su0_term_stage[3]),
    .first_stage (su0_term_stage[2:0]),
    .first_i     (su0_term_i),
    .first_q     (su0_term_q),
    .last_valid  (last_valid),
    .last_stage  (last_stage[2:0]),
    .last_ctx    (last_ctx),
    .last_i      (last_i),
    .last_q      (last_q),
    .read_ctx    (read_ctx),
    .read_i      (pred_i),
    .read_q      (pred_q)
  );

  // Model the lane arithmetic
  function automatic longint clamp(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint r15(longint value);
    return (value + 16384) >>> 15;
  endfunction

  function automatic longint log8(longint energy);
    int position;
    if (energy == 0) begin
      return 0;
    end
    position = 0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (energy[bit_index]) begin
        position = bit_index;
      end
    end
    return 8 * position + (((energy <<< 3) >>> position) & 7);
  endfunction

  // Hold the reference state
  longint model_k_i [CONTEXTS][STAGES];
  longint model_k_q [CONTEXTS][STAGES];
  longint model_bd_i [CONTEXTS][STAGES];
  longint model_bd_q [CONTEXTS][STAGES];
  longint model_pw [CONTEXTS][STAGES];
  longint model_p_i [CONTEXTS];
  longint model_p_q [CONTEXTS];
  bit     model_known [CONTEXTS];
  bit     state_known [CONTEXTS];

  // Count the clamps reached
  int hits_forward_clamp;
  int hits_backward_clamp;
  int hits_step_clamp;
  int hits_coefficient_clamp;
  int hits_shift;
  int hits_prediction_clamp;

  // Expect lattice writes by pass memory and clock
  typedef struct packed {
    logic [7:0]  addr;
    logic [63:0] data;
  } write_t;

  write_t expected_write [2][longint];
  int     errors;
  int     writes_checked;
  int     predictions_checked;
  longint now;

  task automatic report_error(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at clock %0d: %s", now, text);
    end
  endtask

  // Run one symbol through the reference and record its writes
  task automatic model_symbol(input int ctx, input bit clear, input int step, input longint v_i, input longint v_q,
                              input longint issue_clock);
    longint f_i;
    longint f_q;
    longint b_i;
    longint b_q;
    longint sum_i;
    longint sum_q;
    longint k_i;
    longint k_q;
    longint bd_i;
    longint bd_q;
    longint pw;
    longint a_i;
    longint a_q;
    longint fn_i;
    longint fn_q;
    longint bn_i;
    longint bn_q;
    longint t_i;
    longint t_q;
    longint g_i;
    longint g_q;
    longint shift;
    longint step_i;
    longint step_q;
    longint kn_i;
    longint kn_q;
    longint energy;
    longint pwn;
    write_t entry;
    int     pass;
    f_i = v_i;
    f_q = v_q;
    b_i = v_i;
    b_q = v_q;
    sum_i = 0;
    sum_q = 0;
    for (int m = 0; m < STAGES; m++) begin
      k_i = clear ? 0 : model_k_i[ctx][m];
      k_q = clear ? 0 : model_k_q[ctx][m];
      bd_i = clear ? 0 : model_bd_i[ctx][m];
      bd_q = clear ? 0 : model_bd_q[ctx][m];
      pw = clear ? 0 : model_pw[ctx][m];

      // Add the early product to the forward error
      a_i = r15(k_i * bd_i + k_q * bd_q);
      a_q = r15(k_i * bd_q - k_q * bd_i);
      fn_i = clamp(f_i + a_i, 12);
      fn_q = clamp(f_q + a_q, 12);
      if (fn_i != f_i + a_i || fn_q != f_q + a_q) begin
        hits_forward_clamp++;
      end

      // Form the backward error
      bn_i = clamp(bd_i + r15(k_i * f_i - k_q * f_q), 12);
      bn_q = clamp(bd_q + r15(k_i * f_q + k_q * f_i), 12);
      if (bn_i != bd_i + r15(k_i * f_i - k_q * f_q) || bn_q != bd_q + r15(k_i * f_q + k_q * f_i)) begin
        hits_backward_clamp++;
      end

      // Take the prediction term
      t_i = r15(k_i * b_i + k_q * b_q);
      t_q = r15(k_i * b_q - k_q * b_i);
      sum_i += t_i;
      sum_q += t_q;

      // Update the coefficient
      g_i = fn_i * bd_i + fn_q * bd_q + bn_i * f_i + bn_q * f_q;
      g_q = fn_i * bd_q - fn_q * bd_i + bn_q * f_i - bn_i * f_q;
      shift = (pw >>> 3) + step - 12;
      if (shift < 0) begin
        shift = 0;
      end
      if (shift > 0) begin
        hits_shift++;
      end
      step_i = clamp(g_i >>> shift, 12);
      step_q = clamp(g_q >>> shift, 12);
      if (step_i != (g_i >>> shift) || step_q != (g_q >>> shift)) begin
        hits_step_clamp++;
      end
      kn_i = clamp(k_i - step_i, 16);
      kn_q = clamp(k_q - step_q, 16);
      if (kn_i != k_i - step_i || kn_q != k_q - step_q) begin
        hits_coefficient_clamp++;
      end

      // Move the power
      energy = f_i * f_i + f_q * f_q + bd_i * bd_i + bd_q * bd_q;
      pwn = pw + ((log8(energy) - pw) >>> 3);

      // Store the stage
      model_k_i[ctx][m] = kn_i;
      model_k_q[ctx][m] = kn_q;
      model_bd_i[ctx][m] = b_i;
      model_bd_q[ctx][m] = b_q;
      model_pw[ctx][m] = pwn;
      pass = m / PASS_STAGES;
      entry.addr = {3'(m % PASS_STAGES), 5'(ctx)};
      entry.data = {16'(kn_i), 16'(kn_q), 12'(b_i), 12'(b_q), 8'(pwn)};
      expected_write[pass][issue_clock + m + WRITE] = entry;

      f_i = fn_i;
      f_q = fn_q;
      b_i = bn_i;
      b_q = bn_q;
    end
    model_p_i[ctx] = clamp(-sum_i, 12);
    model_p_q[ctx] = clamp(-sum_q, 12);
    if (model_p_i[ctx] != -sum_i || model_p_q[ctx] != -sum_q) begin
      hits_prediction_clamp++;
    end
    model_known[ctx] = 1'b1;
    state_known[ctx] = 1'b1;
  endtask

  // Load random lattice state, often at full scale, into the macro models so
  // that a first symbol without a clear can start from any stored value
  function automatic longint state_value(input int width);
    case ($urandom_range(3))
      0: return -(longint'(1) <<< (width - 1));
      1: return (longint'(1) <<< (width - 1)) - 1;
      default: return noise_between(-(longint'(1) <<< (width - 1)), (longint'(1) <<< (width - 1)) - 1);
    endcase
  endfunction

  task automatic load_state();
    logic [31:0] word_a;
    logic [31:0] word_b;
    logic [7:0]  addr;
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      for (int m = 0; m < STAGES; m++) begin
        model_k_i[ctx][m] = state_value(16);
        model_k_q[ctx][m] = state_value(16);
        model_bd_i[ctx][m] = state_value(12);
        model_bd_q[ctx][m] = state_value(12);
        model_pw[ctx][m] = longint'($urandom_range(255));
        word_a = {16'(model_k_i[ctx][m]), 16'(model_k_q[ctx][m])};
        word_b = {12'(model_bd_i[ctx][m]), 12'(model_bd_q[ctx][m]), 8'(model_pw[ctx][m])};
        addr = {3'(m % PASS_STAGES), 5'(ctx)};
        if (m < PASS_STAGES) begin
          u_su0.u_mem0.u_bank_a.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr] = word_a;
          u_su0.u_mem0.u_bank_b.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[addr] = word_b;
        end else begin
          pass1_words[addr] = {word_a, word_b};
        end
      end
      state_known[ctx] = 1'b1;
    end
    pass1_loading = 1'b1;
  endtask

  // Draw noise that is wideband, narrowband, quiet, a carrier flipping its
  // sign every symbol, or at full scale
  int     source_kind [CONTEXTS];
  longint source_i [CONTEXTS];
  longint source_q [CONTEXTS];
  longint source_rot_i [CONTEXTS];
  longint source_rot_q [CONTEXTS];

  function automatic longint noise_between(longint low, longint high);
    return low + longint'($urandom_range(32'(high - low)));
  endfunction

  task automatic next_noise(input int ctx, output longint v_i, output longint v_q);
    longint next_i;
    longint next_q;
    case (source_kind[ctx])
      0: begin
        v_i = noise_between(-2048, 2047);
        v_q = noise_between(-2048, 2047);
      end
      1: begin
        next_i = (source_rot_i[ctx] * source_i[ctx] - source_rot_q[ctx] * source_q[ctx]) >>> 15;
        next_q = (source_rot_i[ctx] * source_q[ctx] + source_rot_q[ctx] * source_i[ctx]) >>> 15;
        v_i = clamp(next_i + noise_between(-64, 64), 12);
        v_q = clamp(next_q + noise_between(-64, 64), 12);
      end
      2: begin
        v_i = noise_between(-8, 8);
        v_q = noise_between(-8, 8);
      end
      3: begin
        v_i = clamp(-source_i[ctx] + noise_between(-4, 4), 12);
        v_q = clamp(-source_q[ctx] + noise_between(-4, 4), 12);
      end
      default: begin
        v_i = ($urandom_range(1) != 0) ? 2047 : -2048;
        v_q = ($urandom_range(1) != 0) ? 2047 : -2048;
      end
    endcase
    source_i[ctx] = v_i;
    source_q[ctx] = v_q;
  endtask

  // Generate issues and check every clock
  longint last_issue [CONTEXTS];
  longint last_start;
  int     issued;
  int     pattern;
  int     pattern_left;
  int     pattern_ctx;
  bit     noise_due [longint];
  longint noise_due_i [longint];
  longint noise_due_q [longint];
  bit     pred_due [longint];
  int     pred_due_ctx [longint];
  longint pred_due_i [longint];
  longint pred_due_q [longint];
  int     exact_reissues;
  bit     finished;
  logic   drain_valid;
  logic [4:0] drain_ctx;

  assign read_ctx = drain_valid ? drain_ctx : start_ctx;

  function automatic bit eligible(input int ctx);
    return (now - last_issue[ctx]) >= REISSUE;
  endfunction

  task automatic check_clock();
    write_t seen;
    for (int pass = 0; pass < 2; pass++) begin
      assert (!(probe_rd_en[pass] && probe_wr_en[pass] && probe_rd_addr[pass] == probe_wr_addr[pass]))
        else report_error($sformatf("pass %0d memory reads and writes address %02x in one clock", pass,
                                    probe_rd_addr[pass]));
      if (probe_wr_en[pass]) begin
        if (!expected_write[pass].exists(now)) begin
          report_error($sformatf("pass %0d memory writes address %02x with no write due", pass,
                                 probe_wr_addr[pass]));
        end else begin
          seen = expected_write[pass][now];
          if (seen.addr !== probe_wr_addr[pass] || seen.data !== probe_wr_data[pass]) begin
            report_error($sformatf("pass %0d write %02x:%016x, model %02x:%016x", pass, probe_wr_addr[pass],
                                   probe_wr_data[pass], seen.addr, seen.data));
          end
          expected_write[pass].delete(now);
          writes_checked++;
        end
      end else if (expected_write[pass].exists(now)) begin
        report_error($sformatf("pass %0d memory misses its write of address %02x", pass,
                               expected_write[pass][now].addr));
        expected_write[pass].delete(now);
      end
    end

    // Check the stored prediction in the issue clock, as the slicer reads it
    if (pred_due.exists(now)) begin
      if (pred_i !== 12'(pred_due_i[now]) || pred_q !== 12'(pred_due_q[now])) begin
        report_error($sformatf("context %0d prediction %0d,%0d, model %0d,%0d", pred_due_ctx[now], pred_i, pred_q,
                               pred_due_i[now], pred_due_q[now]));
      end
      pred_due.delete(now);
      predictions_checked++;
    end
  endtask

  task automatic choose_issue(output bit go, output int ctx);
    int tries;
    go = 1'b0;
    ctx = 0;
    if (issued >= SYMBOLS || now - last_start < START_SPACING) begin
      return;
    end

    // Pick a traffic pattern for the next stretch
    if (pattern_left == 0) begin
      pattern = $urandom_range(2);
      pattern_left = $urandom_range(40, 10);
      pattern_ctx = $urandom_range(CONTEXTS - 1);
    end

    case (pattern)
      0: begin
        // Rotate contexts at the start spacing, each reissued after 24
        // clocks with two stage units and after 32 with one
        ctx = (pattern_ctx + (issued % ROTATION)) % CONTEXTS;
        go = eligible(ctx);
      end
      1: begin
        // Pick random contexts at random spacing
        if ($urandom_range(3) == 0) begin
          for (tries = 0; tries < 8; tries++) begin
            ctx = $urandom_range(CONTEXTS - 1);
            if (eligible(ctx)) begin
              go = 1'b1;
              break;
            end
          end
        end
      end
      default: begin
        // Reissue one context as fast as the rule allows, with other contexts
        // in the clocks before it where the start spacing leaves room
        if (eligible(pattern_ctx)) begin
          ctx = pattern_ctx;
          go = 1'b1;
        end else if (last_issue[pattern_ctx] + REISSUE - now >= START_SPACING) begin
          ctx = $urandom_range(CONTEXTS - 1);
          go = eligible(ctx);
        end
      end
    endcase
    if (go) begin
      pattern_left--;
    end
  endtask

  always @(posedge clk) begin
    bit     go;
    int     ctx;
    bit     clear;
    int     step;
    longint v_i;
    longint v_q;

    if (rst_n) begin
      check_clock();
    end
    now++;

    // Deliver the noise sample three clocks after the issue
    noise_valid <= noise_due.exists(now);
    if (noise_due.exists(now)) begin
      noise_i <= 12'(noise_due_i[now]);
      noise_q <= 12'(noise_due_q[now]);
      noise_due.delete(now);
    end

    // Choose the next start
    start_valid <= 1'b0;
    if (rst_n && !finished) begin
      choose_issue(go, ctx);
      if (go) begin
        assert (now - last_issue[ctx] >= REISSUE)
          else report_error($sformatf("context %0d reissued after %0d clocks", ctx, now - last_issue[ctx]));
        assert (now - last_start >= START_SPACING)
          else report_error($sformatf("start after %0d clocks", now - last_start));
        if (now - last_issue[ctx] == REISSUE) begin
          exact_reissues++;
        end
        clear = !state_known[ctx] || ($urandom_range(31) == 0);
        step = $urandom_range(7);
        next_noise(ctx, v_i, v_q);
        if (model_known[ctx]) begin
          pred_due[now] = 1'b1;
          pred_due_ctx[now] = ctx;
          pred_due_i[now] = model_p_i[ctx];
          pred_due_q[now] = model_p_q[ctx];
        end
        model_symbol(ctx, clear, step, v_i, v_q, now);
        noise_due[now + NOISE] = 1'b1;
        noise_due_i[now + NOISE] = v_i;
        noise_due_q[now + NOISE] = v_q;
        start_valid <= 1'b1;
        start_ctx <= 5'(ctx);
        start_clear <= clear;
        start_step <= 3'(step);
        last_issue[ctx] = now;
        last_start = now;
        issued++;
        if (issued % 1000 == 0) begin
          $display("engine_tb: %0d symbols issued, %0d errors", issued, errors);
        end
      end
    end
  end

  // Run the clock, the reset and the symbols
  int seed;
  bit loaded;

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("engine_tb: %0d stage units, seed %0d, %0d symbols", STAGE_UNITS, seed, SYMBOLS);
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      source_kind[ctx] = ctx % 5;
      source_i[ctx] = noise_between(-1500, 1500);
      source_q[ctx] = noise_between(-1500, 1500);
      source_rot_i[ctx] = noise_between(20000, 32000);
      source_rot_q[ctx] = noise_between(-12000, 12000);
      last_issue[ctx] = -1000;
    end
    last_start = -1000;
    loaded = $test$plusargs("loaded");
    if (loaded) begin
      load_state();
      $display("engine_tb: lattice state loaded at random");
    end
    drain_valid = 1'b0;
    drain_ctx = '0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    $display("engine_tb: reset released");

    wait (issued == SYMBOLS);
    finished = 1'b1;
    repeat (40) @(posedge clk);

    // Read every stored prediction once the pipeline is empty
    @(negedge clk);
    drain_valid = 1'b1;
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      drain_ctx = 5'(ctx);
      #1;
      if (model_known[ctx] && (pred_i !== 12'(model_p_i[ctx]) || pred_q !== 12'(model_p_q[ctx]))) begin
        report_error($sformatf("context %0d final prediction %0d,%0d, model %0d,%0d", ctx, pred_i, pred_q,
                               model_p_i[ctx], model_p_q[ctx]));
      end
    end
    for (int pass = 0; pass < 2; pass++) begin
      if (expected_write[pass].num() != 0) begin
        report_error($sformatf("pass %0d memory left %0d writes undone", pass, expected_write[pass].num()));
      end
    end

    $display("engine_tb: %0d symbols, %0d reissues after exactly %0d clocks", issued, exact_reissues, REISSUE);
    $display("engine_tb: %0d lattice writes and %0d predictions checked", writes_checked, predictions_checked);
    $display("engine_tb: clamps hit: forward %0d, backward %0d, step %0d, coefficient %0d, prediction %0d; shifts %0d",
             hits_forward_clamp, hits_backward_clamp, hits_step_clamp, hits_coefficient_clamp, hits_prediction_clamp, hits_shift);
    if (hits_forward_clamp == 0 || hits_backward_clamp == 0 || hits_step_clamp == 0 || hits_prediction_clamp == 0
        || hits_shift == 0 || exact_reissues == 0) begin
      report_error("a clamp, the step shift or the 24-clock reissue was never reached");
    end

    // Demand the coefficient clamp only from a loaded state, because k
    // seldom reaches its limits from zero
    if (loaded && hits_coefficient_clamp == 0) begin
      report_error("the coefficient clamp was never reached");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("engine_tb failed");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #(longint'(SYMBOLS) * 400 + 10000);
    $display("BENCH FAIL: watchdog");
    $error("engine_tb watchdog");
    $finish;
  end

endmodule
