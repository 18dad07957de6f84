// Lane four-state reset testbench

`timescale 1ns/1ps

module icf_lane_reset_tb;

    localparam real PERIOD_NS = 7.2337;
    localparam int IDLE_CLOCKS = 2;
    localparam int RESET_CLOCKS = 4;
    localparam int RUN_CLOCKS = 40;

    logic clk = 0;
    logic rst_n = 1;
    logic checking = 0;
    logic in_ready;
    logic out_valid;
    logic [39:0] out_data;
    logic [3:0] scan_out;
    int released_edges = 0;
    int ready_edges = -1;
    int low_errors = 0;
    int unknown [2];

    always #(PERIOD_NS / 2) clk = ~clk;

    icf_lane dut (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(1'b0),
        .in_data(32'd0),
        .in_ready(in_ready),
        .out_valid(out_valid),
        .out_data(out_data),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(4'd0),
        .scan_out(scan_out)
    );

    known_check #(.NAME("in_ready")) u_in_ready (
        .clock(clk), .enable(checking), .value(in_ready), .unknown(unknown[0]));
    known_check #(.NAME("out_valid")) u_out_valid (
        .clock(clk), .enable(checking), .value(out_valid), .unknown(unknown[1]));

    // Require in_ready low during reset
    always @(negedge clk) begin
        if (checking && !rst_n && in_ready !== 0) begin
            low_errors++;
            $error("in_ready is %b during rst_n", in_ready);
        end
    end

    // Note the first clock edge after the release that sees in_ready high
    always @(posedge clk) begin
        if (rst_n && checking) begin
            released_edges++;
        end
    end
    always @(negedge clk) begin
        if (rst_n && checking && in_ready === 1 && ready_edges < 0) begin
            ready_edges = released_edges;
        end
    end

    // Clock the unknown state, hold the reset for its minimum length, then run idle
    initial begin
        $display("icf_lane reset: %0d clocks from an unknown state before the reset", IDLE_CLOCKS);
        repeat (IDLE_CLOCKS) @(negedge clk);

        // Require unknown outputs here, which shows that the run starts from an unknown state
        $display("icf_lane reset: before the reset in_ready is %b and out_valid %b", in_ready, out_valid);
        if (!$isunknown({in_ready, out_valid})) begin
            $error("icf_lane reset: the outputs are known before any reset");
        end

        rst_n = 0;
        $display("icf_lane reset: rst_n low for %0d clocks from %0.3f ns", RESET_CLOCKS, $realtime);
        @(negedge clk);
        checking = 1;
        $display("icf_lane reset: checking in_ready and out_valid from the next falling edge");
        repeat (RESET_CLOCKS - 1) @(negedge clk);
        rst_n = 1;
        $display("icf_lane reset: rst_n released at %0.3f ns, running %0d clocks", $realtime, RUN_CLOCKS);
        repeat (RUN_CLOCKS) @(negedge clk);
        if (ready_edges > 0) begin
            $display("icf_lane reset: in_ready high after %0d clock edges from the release", ready_edges);
        end else begin
            $display("icf_lane reset: in_ready stayed low");
        end
        if (unknown[0] + unknown[1] + low_errors != 0) begin
            $error("icf_lane reset: control outputs unknown or in_ready high during reset");
            $display("RESET FAIL");
        end else begin
            $display("RESET PASS");
        end
        $finish;
    end

endmodule
