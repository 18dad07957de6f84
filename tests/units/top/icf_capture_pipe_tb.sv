// Capture pipe unit testbench

`timescale 1ns / 1ps

module icf_capture_pipe_tb;

  localparam real HALF_PERIOD = 4.8828125;
  localparam int  LATENCY = 2;

  logic         cap_clk = 1'b0;
  logic         cap_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic [103:0] cap_in = '0;
  logic [103:0] cap_out;

  logic [103:0] sampled [$];
  int           errors = 0;
  int           checked = 0;
  bit           checking = 1'b0;

  icf_capture_pipe dut (.*);

  always #(HALF_PERIOD) cap_clk = ~cap_clk;

  function automatic logic [103:0] random_word();
    return 104'({$urandom(), $urandom(), $urandom(), $urandom()});
  endfunction

  // Record what each edge samples
  always @(posedge cap_clk) begin
    sampled.push_back(cap_in);
    if (sampled.size() > LATENCY) begin
      void'(sampled.pop_front());
    end
  end

  // Compare in the middle of each cycle
  always @(negedge cap_clk) begin
    if (checking) begin
      checked++;
      if (cap_out !== sampled[0]) begin
        errors++;
        $display("ERROR: cap_out %h, expected %h", cap_out, sampled[0]);
      end
    end
    cap_in <= random_word();
  end

  task automatic expect_zero(input string where);
    if (cap_out !== '0) begin
      errors++;
      $display("ERROR: cap_out %h not zero %s", cap_out, where);
    end
  endtask

  // Hold reset for the given cycles, starting anywhere in a cycle
  task automatic pulse_reset(input int cycles);
    #($urandom_range(1, 9000) * 0.001);
    checking = 1'b0;
    cap_rst_n = 1'b0;
    #0.1;
    expect_zero("at reset");
    repeat (cycles) begin
      @(negedge cap_clk);
      expect_zero("during reset");
    end
    cap_rst_n = 1'b1;
  endtask

  // Count the edges from sampling a word to seeing it at cap_out
  task automatic measure(output int edges, input bit zero_before);
    logic [103:0] probe;

    @(negedge cap_clk);
    #0.1;
    probe = cap_in;
    edges = 0;
    do begin
      @(posedge cap_clk);
      #0.1;
      edges++;
      if (zero_before && cap_out !== probe) begin
        expect_zero("before the first word");
      end
    end while (cap_out !== probe && edges < 8);
  endtask

  // The synchronizer releases on the second edge, and the third edge takes the first word
  task automatic first_word_after_reset();
    int edges;

    repeat (2) begin
      @(posedge cap_clk);
      #0.1;
      expect_zero("while the synchronizer releases");
    end
    measure(edges, 1'b1);
    if (edges != LATENCY) begin
      errors++;
      $display("ERROR: first word after reset left after %0d edges", edges);
    end
    checking = 1'b1;
  endtask

  initial begin
    int latency;

    $display("capture: reset");
    repeat (6) @(negedge cap_clk);
    cap_rst_n = 1'b1;
    first_word_after_reset();

    $display("capture: random traffic");
    repeat (2000) @(posedge cap_clk);

    $display("capture: latency");
    for (int probe = 0; probe < 50; probe++) begin
      measure(latency, 1'b0);
      if (latency != LATENCY) begin
        errors++;
        $display("ERROR: latency %0d cycles", latency);
      end
    end
    $display("capture: latency %0d cycles", latency);

    for (int round = 0; round < 20; round++) begin
      $display("capture: reset %0d in mid traffic", round);
      repeat ($urandom_range(5, 60)) @(posedge cap_clk);
      pulse_reset(4 + $urandom_range(0, 3));
      first_word_after_reset();
    end

    repeat (500) @(posedge cap_clk);
    $display("capture: %0d cycles checked, %0d errors", checked, errors);
    if (errors == 0 && checked > 2000) begin
      $display("PASS icf_capture_pipe_tb");
    end else begin
      $display("FAIL icf_capture_pipe_tb");
      $fatal(1);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL icf_capture_pipe_tb: watchdog");
    $fatal(1);
  end

endmodule
