// Slicer unit testbench

`timescale 1ns / 1ps

module icf_slicer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        issue_valid = 1'b0;
  logic        issue_start = 1'b0;
  logic        issue_marker = 1'b0;
  logic [4:0]  issue_ctx = '0;
  logic        issue_clear = 1'b0;
  logic        issue_gap = 1'b0;
  logic [11:0] issue_i = '0;
  logic [11:0] issue_q = '0;
  logic [2:0]  issue_const = '0;
  logic [2:0]  issue_step = '0;
  logic [11:0] pred_i = '0;
  logic [11:0] pred_q = '0;
  logic        noise_valid;
  logic [11:0] noise_i;
  logic [11:0] noise_q;
  logic        out_valid;
  logic [39:0] out_data;

  icf_slicer dut (.*);

  always #3.61685 clk = ~clk;

  // Reference slicer
  function automatic int saturate(int value, int bits);
    int high = (1 << (bits - 1)) - 1;
    int low = -(1 << (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int to_int12(logic [11:0] value);
    return int'($signed(value));
  endfunction

  function automatic int half_spacing(int code);
    case (code)
      0: return 1024;
      1: return 512;
      2: return 256;
      3: return 256;
      4: return 128;
      default: return 128;
    endcase
  endfunction

  function automatic int levels(int code);
    case (code)
      0: return 2;
      1: return 4;
      2: return 6;
      3: return 8;
      4: return 12;
      default: return 16;
    endcase
  endfunction

  function automatic int floor_div(int value, int divisor);
    if (value >= 0) return value / divisor;
    return -((-value + divisor - 1) / divisor);
  endfunction

  function automatic int model_level(int x, int code);
    int q = 2 * floor_div(x, 2 * half_spacing(code)) + 1;
    int top = levels(code) - 1;
    if (q > top) q = top;
    if (q < -top) q = -top;
    return q;
  endfunction

  function automatic int sign_of(int value);
    return (value < 0) ? -1 : 1;
  endfunction

  function automatic int abs_of(int value);
    return (value < 0) ? -value : value;
  endfunction

  typedef struct {
    int cycle;
    logic [39:0] word;
    logic [11:0] noise_i;
    logic [11:0] noise_q;
  } expect_t;

  // An uncancelled symbol (no start) is sliced without prediction and leaves
  // as kind 1 with no noise sample
  function automatic expect_t model(int y_i, int y_q, int p_i, int p_q, logic clear, logic gap,
                                    int code, logic [4:0] ctx, logic start);
    expect_t result;
    int z_i;
    int z_q;
    int q_i;
    int q_q;
    int d_i;
    int d_q;
    int e_i;
    int e_q;
    int index_i;
    int index_q;
    if (clear || !start) begin
      p_i = 0;
      p_q = 0;
    end
    z_i = saturate(y_i - p_i, 12);
    z_q = saturate(y_q - p_q, 12);
    q_i = model_level(z_i, code);
    q_q = model_level(z_q, code);
    if (code == 2 && abs_of(q_i) == 5 && abs_of(q_q) == 5) begin
      if (abs_of(z_i) > abs_of(z_q)) q_q = sign_of(q_q) * 3;
      else q_i = sign_of(q_i) * 3;
    end
    if (code == 4 && abs_of(q_i) >= 9 && abs_of(q_q) >= 9) begin
      if (abs_of(z_i) > abs_of(z_q)) q_q = sign_of(q_q) * 7;
      else q_i = sign_of(q_i) * 7;
    end
    d_i = q_i * half_spacing(code);
    d_q = q_q * half_spacing(code);
    index_i = (q_i + levels(code) - 1) / 2;
    index_q = (q_q + levels(code) - 1) / 2;
    e_i = saturate(z_i - d_i, 11);
    e_q = saturate(z_q - d_q, 11);
    result.word = {start ? 2'd0 : 2'd1, 2'd0, ctx, gap, 4'(index_i), 4'(index_q), 11'(e_i), 11'(e_q)};
    result.noise_i = gap ? 12'(y_i) : 12'(saturate(y_i - d_i, 12));
    result.noise_q = gap ? 12'(y_q) : 12'(saturate(y_q - d_q, 12));
    result.cycle = 0;
    return result;
  endfunction

  // Stimulus and scoreboard
  int cycle = 0;
  int errors = 0;
  int words_checked = 0;
  int noise_checked = 0;
  int uncancelled_checked = 0;
  expect_t pending_out[$];
  expect_t pending_noise[$];

  always @(posedge clk) cycle <= cycle + 1;

  task automatic drive_idle();
    issue_valid <= 1'b0;
    issue_start <= 1'b0;
    issue_marker <= 1'b0;
    issue_i <= 12'(cycle * 37);
    issue_q <= 12'(cycle * 91);
    pred_i <= 12'(cycle * 53);
    pred_q <= 12'(cycle * 29);
    issue_ctx <= 5'(cycle);
    issue_gap <= cycle[0];
    issue_clear <= cycle[1];
    issue_const <= 3'(cycle);
    issue_step <= 3'(cycle);
  endtask

  // Present one symbol in the coming clock and record its results
  task automatic send_symbol(int y_i, int y_q, int p_i, int p_q, logic clear, logic gap,
                             int code, logic [4:0] ctx, logic start = 1'b1);
    expect_t result;
    result = model(y_i, y_q, p_i, p_q, clear, gap, code, ctx, start);
    @(negedge clk);
    issue_valid <= 1'b1;
    issue_start <= start;
    issue_marker <= 1'b0;
    issue_ctx <= ctx;
    issue_clear <= clear;
    issue_gap <= gap;
    issue_i <= 12'(y_i);
    issue_q <= 12'(y_q);
    issue_const <= 3'(code);
    issue_step <= 3'($urandom);
    pred_i <= 12'(p_i);
    pred_q <= 12'(p_q);
    result.cycle = cycle + 2;
    pending_out.push_back(result);
    result.cycle = cycle + 3;
    if (start) begin
      pending_noise.push_back(result);
    end
  endtask

  task automatic send_marker(logic [4:0] ctx);
    expect_t result;
    @(negedge clk);
    drive_idle();
    issue_marker <= 1'b1;
    issue_ctx <= ctx;
    result.word = {2'd3, 2'd0, ctx, 31'd0};
    result.noise_i = '0;
    result.noise_q = '0;
    result.cycle = cycle + 2;
    pending_out.push_back(result);
  endtask

  task automatic send_idle();
    @(negedge clk);
    drive_idle();
  endtask

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Compare outputs in the clock they are due
  always @(negedge clk) begin
    if (rst_n) begin
      if (pending_out.size() > 0 && pending_out[0].cycle == cycle) begin
        if (!out_valid || out_data !== pending_out[0].word) begin
          fail($sformatf("out_valid %b out_data %h, expected %h", out_valid, out_data,
                         pending_out[0].word));
        end
        words_checked++;
        if (pending_out[0].word[39:38] == 2'd1) begin
          uncancelled_checked++;
        end
        void'(pending_out.pop_front());
      end else if (out_valid) begin
        fail("unexpected out_valid");
      end
      if (pending_noise.size() > 0 && pending_noise[0].cycle == cycle) begin
        if (!noise_valid || noise_i !== pending_noise[0].noise_i
            || noise_q !== pending_noise[0].noise_q) begin
          fail($sformatf("noise %b %h %h, expected %h %h", noise_valid, noise_i, noise_q,
                         pending_noise[0].noise_i, pending_noise[0].noise_q));
        end
        noise_checked++;
        void'(pending_noise.pop_front());
      end else if (noise_valid) begin
        fail("unexpected noise_valid");
      end
    end
  end

  int stride;
  int choice;

  initial begin
    #1 rst_n = 1'b0;
    if (!$value$plusargs("stride=%d", stride)) stride = 17;
    $display("slicer bench: reset");
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n <= 1'b1;
    send_idle();

    // Sweep both axes of z for every code
    for (int code = 0; code < 8; code++) begin
      $display("slicer bench: constellation code %0d, z sweep with stride %0d", code, stride);
      for (int full = -2048; full < 2048; full++) begin
        for (int part = -2048; part < 2048; part += stride) begin
          send_symbol(full, part, 0, 0, 1'b1, 1'(full ^ part), code, 5'(full));
        end
        for (int part = -2048 + (full & 3); part < 2048; part += stride) begin
          send_symbol(part, full, 0, 0, 1'b1, 1'b0, code, 5'(part));
        end
        for (int side = -1; side <= 1; side++) begin
          send_symbol(full, saturate(full + side, 12), 0, 0, 1'b1, 1'b0, code, 5'd3);
          send_symbol(full, saturate(-full + side, 12), 0, 0, 1'b1, 1'b0, code, 5'd4);
        end
      end
    end

    // Check predictions, clears and saturation, and that an uncancelled
    // symbol ignores its prediction
    $display("slicer bench: prediction and saturation corners");
    for (int code = 0; code < 8; code++) begin
      send_symbol(-2048, 2047, 2047, -2048, 1'b0, 1'b0, code, 5'd1, 1'b0);
      send_symbol(1000, -1000, 2047, -2047, 1'b0, 1'b1, code, 5'd13, 1'b0);
      send_symbol(-700, 300, -900, 1100, 1'b1, 1'b0, code, 5'd14, 1'b0);
      send_symbol(-2048, 2047, 2047, -2048, 1'b0, 1'b0, code, 5'd1);
      send_symbol(2047, -2048, -2048, 2047, 1'b0, 1'b0, code, 5'd2);
      send_symbol(1000, -1000, 2047, -2047, 1'b0, 1'b0, code, 5'd5);
      send_symbol(1000, -1000, 2047, -2047, 1'b0, 1'b1, code, 5'd6);
      send_symbol(-2048, -2048, 0, 0, 1'b0, 1'b0, code, 5'd7);
      send_symbol(-2048, -2048, 0, 0, 1'b1, 1'b1, code, 5'd8);
      send_symbol(2047, 2047, 100, 100, 1'b1, 1'b0, code, 5'd9);
    end

    // Mix cancelled and uncancelled symbols, markers and idle clocks
    $display("slicer bench: random symbols, markers and idle clocks");
    for (int n = 0; n < 200000; n++) begin
      choice = $urandom_range(0, 9);
      if (choice < 7) begin
        send_symbol(to_int12(12'($urandom)), to_int12(12'($urandom)),
                    to_int12(12'($urandom)), to_int12(12'($urandom)),
                    1'($urandom_range(0, 3) == 0), 1'($urandom), $urandom_range(0, 7),
                    5'($urandom), 1'($urandom_range(0, 3) != 0));
      end else if (choice < 9) begin
        send_marker(5'($urandom));
      end else begin
        send_idle();
      end
    end

    // Reset with words in flight, then one word for each symbol and marker
    $display("slicer bench: reset with words in flight");
    send_symbol(100, 200, 0, 0, 1'b1, 1'b0, 3, 5'd10);
    send_symbol(-100, 20, 7, 7, 1'b0, 1'b0, 3, 5'd15, 1'b0);
    send_marker(5'd11);
    @(negedge clk);
    drive_idle();
    rst_n <= 1'b0;
    @(posedge clk);
    pending_out.delete();
    pending_noise.delete();
    repeat (4) @(negedge clk);
    if (out_valid || noise_valid || out_data !== '0 || noise_i !== '0 || noise_q !== '0) begin
      fail("outputs not cleared by reset");
    end
    rst_n <= 1'b1;
    send_symbol(-300, 700, 5, 5, 1'b0, 1'b0, 1, 5'd12);
    send_symbol(300, -700, 5, 5, 1'b0, 1'b1, 1, 5'd12, 1'b0);
    send_marker(5'd12);
    send_symbol(-30, 70, 5, 5, 1'b0, 1'b0, 2, 5'd12);

    repeat (6) send_idle();
    if (pending_out.size() != 0 || pending_noise.size() != 0) begin
      fail($sformatf("%0d words and %0d noise samples never came", pending_out.size(),
                     pending_noise.size()));
    end
    $display("slicer bench: %0d output words, %0d of them uncancelled, and %0d noise samples checked",
             words_checked, uncancelled_checked, noise_checked);
    if (uncancelled_checked == 0) begin
      fail("no uncancelled symbol was checked");
    end
    if (errors == 0) begin
      $display("PASS icf_slicer_tb");
    end else begin
      $display("FAIL icf_slicer_tb: %0d errors", errors);
      $fatal(1, "icf_slicer_tb failed");
    end
    $finish;
  end

endmodule
