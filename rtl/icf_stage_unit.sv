// Lattice stage unit

module icf_stage_unit #(
  parameter int FIRST_PASS = 0,
  parameter int PASSES = 2
) (
  input  logic               clk,
  // The assertions also take the reset as their disable condition.
  /* verilator lint_off SYNCASYNCNET */
  input  logic               rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic               scan_en,
  input  logic               test_mode,

  // Symbol start, in the unit's first read clock J
  input  logic               start_valid,
  input  logic [4:0]         start_ctx,
  input  logic               start_clear,
  input  logic [2:0]         start_step,

  // Errors entering the first stage, f at J+4 and b at J+5
  input  logic signed [11:0] f_in_i,
  input  logic signed [11:0] f_in_q,
  input  logic signed [11:0] b_in_i,
  input  logic signed [11:0] b_in_q,

  // Hand-off to the next unit, whose J is this unit's J+8 with one pass each
  output logic               next_valid,
  output logic [4:0]         next_ctx,
  output logic               next_clear,
  output logic [2:0]         next_step,
  output logic signed [11:0] f_out_i,
  output logic signed [11:0] f_out_q,
  output logic signed [11:0] b_out_i,
  output logic signed [11:0] b_out_q,

  // Prediction terms, one stage a clock, numbered 0 to 15 over both passes
  output logic               term_valid,
  output logic [3:0]         term_stage,
  output logic [4:0]         term_ctx,
  output logic signed [13:0] term_i,
  output logic signed [13:0] term_q
);

  // Clocks after the read clock of a stage
  localparam int EARLY = 3;
  localparam int FORWARD = 4;
  localparam int BACKWARD = 5;
  localparam int TERM = 7;
  localparam int UPDATE = 7;
  localparam int WRITE = 8;

  // Count stages over the passes that the unit runs
  localparam int LAST_PASS = FIRST_PASS + PASSES - 1;
  localparam int STAGE_BITS = (PASSES == 2) ? 4 : 3;
  localparam logic [STAGE_BITS-1:0] LAST_STAGE = STAGE_BITS'(8 * PASSES - 1);

  function automatic logic pass_of(input logic [STAGE_BITS-1:0] stage);
    if (PASSES == 2) begin
      return stage[STAGE_BITS-1];
    end
    return 1'(FIRST_PASS);
  endfunction

  // Clamp, round and take the power level
  function automatic logic signed [11:0] clamp12(input logic signed [25:0] value);
    if (value > 26'sd2047) begin
      return 12'sd2047;
    end
    if (value < -26'sd2048) begin
      return -12'sd2048;
    end
    return value[11:0];
  endfunction

  function automatic logic signed [15:0] clamp16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sd32767;
    end
    if (value < -17'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [13:0] round15(input logic signed [28:0] value);
    return 14'((value + 29'sd16384) >>> 15);
  endfunction

  function automatic logic [7:0] log8(input logic [24:0] energy);
    logic [7:0]  level;
    logic [27:0] padded;
    level = 8'd0;
    padded = {energy, 3'b000};
    for (int position = 1; position < 25; position++) begin
      if (energy[position]) begin
        level = {position[4:0], padded[position+2 -: 3]};
      end
    end
    return level;
  endfunction

  // Sequence the reads of a symbol
  logic                  read_busy;
  logic [STAGE_BITS-1:0] read_stage;
  logic [4:0]            read_ctx;
  logic                  read_clear;
  logic [2:0]            read_step;
  logic                  lookup_valid;
  logic [STAGE_BITS-1:0] lookup_stage;
  logic [4:0]            lookup_ctx;
  logic                  lookup_clear;
  logic [2:0]            lookup_step;

  assign lookup_valid = start_valid || read_busy;
  assign lookup_stage = read_busy ? read_stage : '0;
  assign lookup_ctx = read_busy ? read_ctx : start_ctx;
  assign lookup_clear = read_busy ? read_clear : start_clear;
  assign lookup_step = read_busy ? read_step : start_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= 1'b0;
      read_stage <= '0;
      read_ctx <= 5'd0;
      read_clear <= 1'b0;
      read_step <= 3'd0;
      next_valid <= 1'b0;
      next_ctx <= 5'd0;
      next_clear <= 1'b0;
      next_step <= 3'd0;
    end else begin
      read_busy <= lookup_valid && lookup_stage != LAST_STAGE;
      read_stage <= lookup_stage + STAGE_BITS'(1);
      read_ctx <= lookup_ctx;
      read_clear <= lookup_clear;
      read_step <= lookup_step;
      next_valid <= lookup_valid && lookup_stage == LAST_STAGE;
      next_ctx <= lookup_ctx;
      next_clear <= lookup_clear;
      next_step <= lookup_step;
    end
  end

  // Carry each stage's control along the pipeline. The first stage of the
  // unit travels as its own flag, to keep the error selects off the stage
  // compare.
  logic [WRITE:1]              pipe_valid;
  logic [STAGE_BITS-1:0]       pipe_stage [1:WRITE];
  logic [4:0]                  pipe_ctx [1:WRITE];
  logic [BACKWARD:1]           pipe_first;
  logic                        pipe_clear;
  logic [LAST_PASS:FIRST_PASS] read_pick;
  logic [2:0]                  pipe_step [1:EARLY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_first <= '0;
      pipe_clear <= 1'b0;
      read_pick <= '0;
      for (int delay = 1; delay <= WRITE; delay++) begin
        pipe_stage[delay] <= '0;
        pipe_ctx[delay] <= 5'd0;
      end
      for (int delay = 1; delay <= EARLY; delay++) begin
        pipe_step[delay] <= 3'd0;
      end
    end else begin
      pipe_valid <= {pipe_valid[WRITE-1:1], lookup_valid};
      pipe_first <= {pipe_first[BACKWARD-1:1], !read_busy};
      pipe_clear <= lookup_clear;
      for (int pass = FIRST_PASS; pass <= LAST_PASS; pass++) begin
        read_pick[pass] <= !pipe_clear && pass_of(pipe_stage[1]) == 1'(pass);
      end
      pipe_stage[1] <= lookup_stage;
      pipe_ctx[1] <= lookup_ctx;
      pipe_step[1] <= lookup_step;
      for (int delay = 2; delay <= WRITE; delay++) begin
        pipe_stage[delay] <= pipe_stage[delay-1];
        pipe_ctx[delay] <= pipe_ctx[delay-1];
      end
      for (int delay = 2; delay <= EARLY; delay++) begin
        pipe_step[delay] <= pipe_step[delay-1];
      end
    end
  end

  // Gate the data pipeline between symbols
  logic pipe_clk;

  icf_clock_gate u_gate (
    .clk       (clk),
    .enable    (|pipe_valid[UPDATE:1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gclk      (pipe_clk)
  );

  // Read and write each stage in the memory of its pass. Both memories sit in
  // every unit, so that the macros keep their floorplan names without a
  // generate level, and one of a pass that the unit does not run is empty.
  logic        lookup_pass;
  logic        write_pass;
  logic [63:0] mem_rd_data [2];
  logic [63:0] mem_wr_data;

  assign lookup_pass = pass_of(lookup_stage);
  assign write_pass = pass_of(pipe_stage[WRITE]);

  icf_lattice_mem #(
    .USED (FIRST_PASS == 0)
  ) u_mem0 (
    .clk     (clk),
    .rd_en   (lookup_valid && !lookup_pass),
    .rd_addr ({lookup_stage[2:0], lookup_ctx}),
    .rd_data (mem_rd_data[0]),
    .wr_en   (pipe_valid[WRITE] && !write_pass),
    .wr_addr ({pipe_stage[WRITE][2:0], pipe_ctx[WRITE]}),
    .wr_data (mem_wr_data)
  );

  icf_lattice_mem #(
    .USED (LAST_PASS == 1)
  ) u_mem1 (
    .clk     (clk),
    .rd_en   (lookup_valid && lookup_pass),
    .rd_addr ({lookup_stage[2:0], lookup_ctx}),
    .rd_data (mem_rd_data[1]),
    .wr_en   (pipe_valid[WRITE] && write_pass),
    .wr_addr ({pipe_stage[WRITE][2:0], pipe_ctx[WRITE]}),
    .wr_data (mem_wr_data)
  );

  // Register the read data at the macro pins
  logic [63:0] pin_data [FIRST_PASS:LAST_PASS];

  always_ff @(posedge pipe_clk) begin
    for (int pass = FIRST_PASS; pass <= LAST_PASS; pass++) begin
      pin_data[pass] <= mem_rd_data[pass];
    end
  end

  // Take the word of the stage's pass, or zero on a clear
  logic        [63:0] stored;
  logic signed [15:0] k2_i;
  logic signed [15:0] k2_q;
  logic signed [11:0] bd2_i;
  logic signed [11:0] bd2_q;
  logic        [7:0]  pw2;

  always_comb begin
    stored = '0;
    for (int pass = FIRST_PASS; pass <= LAST_PASS; pass++) begin
      stored = stored | ({64{read_pick[pass]}} & pin_data[pass]);
    end
  end

  assign k2_i = stored[63:48];
  assign k2_q = stored[47:32];
  assign bd2_i = stored[31:20];
  assign bd2_q = stored[19:8];
  assign pw2 = stored[7:0];

  // Multiply conj(k) by bd
  logic signed [28:0] early_re;
  logic signed [28:0] early_im;
  logic signed [15:0] k3_i;
  logic signed [15:0] k3_q;
  logic signed [11:0] bd3_i;
  logic signed [11:0] bd3_q;
  logic        [7:0]  pw3;

  always_ff @(posedge pipe_clk) begin
    early_re <= 29'(k2_i) * 29'(bd2_i) + 29'(k2_q) * 29'(bd2_q);
    early_im <= 29'(k2_i) * 29'(bd2_q) - 29'(k2_q) * 29'(bd2_i);
    k3_i <= k2_i;
    k3_q <= k2_q;
    bd3_i <= bd2_i;
    bd3_q <= bd2_q;
    pw3 <= pw2;
  end

  // Round the early product and find the step shift
  logic signed [13:0] early_i;
  logic signed [13:0] early_q;
  logic        [5:0]  shift_raw;
  logic        [4:0]  shift4;
  logic signed [15:0] k4_i;
  logic signed [15:0] k4_q;
  logic signed [11:0] bd4_i;
  logic signed [11:0] bd4_q;
  logic        [7:0]  pw4;

  assign shift_raw = 6'(pw3[7:3]) + 6'(pipe_step[EARLY]);

  always_ff @(posedge pipe_clk) begin
    early_i <= round15(early_re);
    early_q <= round15(early_im);
    shift4 <= (shift_raw > 6'd12) ? 5'(shift_raw - 6'd12) : 5'd0;
    k4_i <= k3_i;
    k4_q <= k3_q;
    bd4_i <= bd3_i;
    bd4_q <= bd3_q;
    pw4 <= pw3;
  end

  // Add the forward error, multiply k by f(m-1), sum the power
  logic signed [11:0] f_prev_i;
  logic signed [11:0] f_prev_q;
  logic signed [11:0] f_i;
  logic signed [11:0] f_q;
  logic signed [28:0] back_re;
  logic signed [28:0] back_im;
  logic        [24:0] energy;
  logic signed [11:0] f5_prev_i;
  logic signed [11:0] f5_prev_q;
  logic signed [15:0] k5_i;
  logic signed [15:0] k5_q;
  logic signed [11:0] bd5_i;
  logic signed [11:0] bd5_q;
  logic        [7:0]  pw5;
  logic        [4:0]  shift5;

  assign f_prev_i = pipe_first[FORWARD] ? f_in_i : f_i;
  assign f_prev_q = pipe_first[FORWARD] ? f_in_q : f_q;

  always_ff @(posedge pipe_clk) begin
    f_i <= clamp12(26'(f_prev_i) + 26'(early_i));
    f_q <= clamp12(26'(f_prev_q) + 26'(early_q));
    back_re <= 29'(k4_i) * 29'(f_prev_i) - 29'(k4_q) * 29'(f_prev_q);
    back_im <= 29'(k4_i) * 29'(f_prev_q) + 29'(k4_q) * 29'(f_prev_i);
    energy <= 25'(24'(f_prev_i) * 24'(f_prev_i)) + 25'(24'(f_prev_q) * 24'(f_prev_q))
      + 25'(24'(bd4_i) * 24'(bd4_i)) + 25'(24'(bd4_q) * 24'(bd4_q));
    f5_prev_i <= f_prev_i;
    f5_prev_q <= f_prev_q;
    k5_i <= k4_i;
    k5_q <= k4_q;
    bd5_i <= bd4_i;
    bd5_q <= bd4_q;
    pw5 <= pw4;
    shift5 <= shift4;
  end

  // Add the backward error, multiply conj(k) by b(m-1), take the level
  logic signed [11:0] b_prev_i;
  logic signed [11:0] b_prev_q;
  logic signed [11:0] b_i;
  logic signed [11:0] b_q;
  logic signed [28:0] term_re;
  logic signed [28:0] term_im;
  logic        [7:0]  level6;
  logic signed [11:0] f6_prev_i;
  logic signed [11:0] f6_prev_q;
  logic signed [11:0] f6_i;
  logic signed [11:0] f6_q;
  logic signed [11:0] bd6_i;
  logic signed [11:0] bd6_q;
  logic signed [11:0] bd6_new_i;
  logic signed [11:0] bd6_new_q;
  logic signed [15:0] k6_i;
  logic signed [15:0] k6_q;
  logic        [7:0]  pw6;
  logic        [4:0]  shift6;

  assign b_prev_i = pipe_first[BACKWARD] ? b_in_i : b_i;
  assign b_prev_q = pipe_first[BACKWARD] ? b_in_q : b_q;

  always_ff @(posedge pipe_clk) begin
    b_i <= clamp12(26'(bd5_i) + 26'(round15(back_re)));
    b_q <= clamp12(26'(bd5_q) + 26'(round15(back_im)));
    term_re <= 29'(k5_i) * 29'(b_prev_i) + 29'(k5_q) * 29'(b_prev_q);
    term_im <= 29'(k5_i) * 29'(b_prev_q) - 29'(k5_q) * 29'(b_prev_i);
    level6 <= log8(energy);
    f6_prev_i <= f5_prev_i;
    f6_prev_q <= f5_prev_q;
    f6_i <= f_i;
    f6_q <= f_q;
    bd6_i <= bd5_i;
    bd6_q <= bd5_q;
    bd6_new_i <= b_prev_i;
    bd6_new_q <= b_prev_q;
    k6_i <= k5_i;
    k6_q <= k5_q;
    pw6 <= pw5;
    shift6 <= shift5;
  end

  // Round the term, sum the gradient, move the power
  logic signed [13:0] term_round_i;
  logic signed [13:0] term_round_q;
  logic signed [25:0] gradient_i;
  logic signed [25:0] gradient_q;
  logic signed [9:0]  level_change;
  logic        [7:0]  pw7;
  logic signed [15:0] k7_i;
  logic signed [15:0] k7_q;
  logic signed [11:0] bd7_new_i;
  logic signed [11:0] bd7_new_q;
  logic        [4:0]  shift7;

  assign level_change = $signed(10'(level6) - 10'(pw6)) >>> 3;

  always_ff @(posedge pipe_clk) begin
    term_round_i <= round15(term_re);
    term_round_q <= round15(term_im);
    gradient_i <= 26'(f6_i) * 26'(bd6_i) + 26'(f6_q) * 26'(bd6_q)
      + 26'(b_i) * 26'(f6_prev_i) + 26'(b_q) * 26'(f6_prev_q);
    gradient_q <= 26'(f6_i) * 26'(bd6_q) - 26'(f6_q) * 26'(bd6_i)
      + 26'(b_q) * 26'(f6_prev_i) - 26'(b_i) * 26'(f6_prev_q);
    pw7 <= 8'(10'(pw6) + level_change);
    k7_i <= k6_i;
    k7_q <= k6_q;
    bd7_new_i <= bd6_new_i;
    bd7_new_q <= bd6_new_q;
    shift7 <= shift6;
  end

  // Update the coefficient into the write register
  logic signed [11:0] update_i;
  logic signed [11:0] update_q;
  logic signed [15:0] write_k_i;
  logic signed [15:0] write_k_q;
  logic signed [11:0] write_bd_i;
  logic signed [11:0] write_bd_q;
  logic        [7:0]  write_pw;

  assign update_i = clamp12(gradient_i >>> shift7);
  assign update_q = clamp12(gradient_q >>> shift7);

  always_ff @(posedge pipe_clk) begin
    write_k_i <= clamp16(17'(k7_i) - 17'(update_i));
    write_k_q <= clamp16(17'(k7_q) - 17'(update_q));
    write_bd_i <= bd7_new_i;
    write_bd_q <= bd7_new_q;
    write_pw <= pw7;
  end

  assign mem_wr_data = {write_k_i, write_k_q, write_bd_i, write_bd_q, write_pw};

  // Drive the outputs
  assign f_out_i = f_i;
  assign f_out_q = f_q;
  assign b_out_i = b_i;
  assign b_out_q = b_q;
  assign term_valid = pipe_valid[TERM];
  assign term_stage = {pass_of(pipe_stage[TERM]), pipe_stage[TERM][2:0]};
  assign term_ctx = pipe_ctx[TERM];
  assign term_i = term_round_i;
  assign term_q = term_round_q;

  // Check the start spacing
  assert property (@(posedge clk) disable iff (!rst_n) !(start_valid && read_busy));

  // Check that a read and a write never meet on one address of one memory
  assert property (@(posedge clk) disable iff (!rst_n)
    !(lookup_valid && pipe_valid[WRITE] && lookup_pass == write_pass
      && {lookup_stage[2:0], lookup_ctx} == {pipe_stage[WRITE][2:0], pipe_ctx[WRITE]}));

endmodule
