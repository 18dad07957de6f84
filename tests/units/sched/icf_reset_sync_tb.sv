// Reset synchronizer unit testbench

`timescale 1ns / 1ps

module icf_reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n_in = 1'b1;
  logic test_mode = 1'b0;
  logic rst_n_out;

  icf_reset_sync dut (.*);

  int errors = 0;
  int checks = 0;

  task automatic expect_out(logic value, string what);
    checks++;
    if (rst_n_out !== value) begin
      errors++;
      $display("ERROR at %0t: %s, rst_n_out %b, expected %b", $time, what, rst_n_out, value);
    end
  endtask

  task automatic clock_edge();
    #5 clk = 1'b1;
    #5 clk = 1'b0;
  endtask

  // Count the rising edges from release to rst_n_out high
  task automatic check_release();
    int edges;
    rst_n_in = 1'b0;
    #1;
    expect_out(1'b0, "reset not asserted at once");
    clock_edge();
    clock_edge();
    #2 rst_n_in = 1'b1;
    #1;
    expect_out(1'b0, "released without a clock");
    edges = 0;
    while (rst_n_out !== 1'b1 && edges < 5) begin
      clock_edge();
      edges++;
    end
    checks++;
    if (edges != 2) begin
      errors++;
      $display("ERROR at %0t: released after %0d edges, expected 2", $time, edges);
    end
  endtask

  initial begin
    $display("reset sync bench: asynchronous assertion and two-edge release");
    repeat (3) check_release();

    $display("reset sync bench: assertion between clock edges");
    rst_n_in = 1'b1;
    repeat (3) clock_edge();
    expect_out(1'b1, "not released after three edges");
    #2 rst_n_in = 1'b0;
    #0.1 expect_out(1'b0, "assertion waited for a clock");
    #0.1 rst_n_in = 1'b1;
    #0.1 expect_out(1'b0, "a short pulse did not hold the reset");
    clock_edge();
    expect_out(1'b0, "released after one edge");
    clock_edge();
    expect_out(1'b1, "not released after two edges");

    $display("reset sync bench: test mode bypass");
    test_mode = 1'b1;
    rst_n_in = 1'b0;
    #1 expect_out(1'b0, "bypass did not pass a low reset");
    rst_n_in = 1'b1;
    #1 expect_out(1'b1, "bypass did not pass a released reset at once");
    rst_n_in = 1'b0;
    clock_edge();
    rst_n_in = 1'b1;
    #1 expect_out(1'b1, "bypass waited for the synchronizer");
    test_mode = 1'b0;
    #1 expect_out(1'b0, "synchronizer did not hold reset after bypass");
    clock_edge();
    clock_edge();
    expect_out(1'b1, "not released after bypass ended");

    $display("reset sync bench: %0d checks", checks);
    if (errors == 0) begin
      $display("PASS icf_reset_sync_tb");
    end else begin
      $display("FAIL icf_reset_sync_tb: %0d errors", errors);
      $fatal(1, "icf_reset_sync_tb failed");
    end
    $finish;
  end

endmodule
