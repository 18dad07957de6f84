// Top four-state reset testbench

`timescale 1ns/1ps

module mawenzi_icf_reset_tb;

    localparam real CLK_PERIOD_NS = 7.2337;
    localparam real CAP_PERIOD_NS = 9.765625;
    localparam int IDLE_CLOCKS = 2;
    localparam int RESET_CLOCKS = 4;
    localparam int RUN_CLOCKS = 40;
    localparam int CHECKS = 16;

    logic clk = 0;
    logic cap_clk = 0;
    logic rst_n = 1;
    logic cap_rst_n = 1;
    logic checking = 0;
    logic cap_checking = 0;
    logic [3:0] dec_valid;
    logic [39:0] dec_data [4];
    logic [103:0] cap_out;
    logic [19:0] scan_out;
    logic [3:0] lane_ready;
    logic [3:0] lane_valid;
    int unknown [CHECKS];
    int failures = 0;

    always #(CLK_PERIOD_NS / 2) clk = ~clk;
    always #(CAP_PERIOD_NS / 2) cap_clk = ~cap_clk;

    mawenzi_icf dut (
        .clk(clk),
        .rst_n(rst_n),
        .eq0_valid(1'b0),
        .eq1_valid(1'b0),
        .eq2_valid(1'b0),
        .eq3_valid(1'b0),
        .eq0_data(32'd0),
        .eq1_data(32'd0),
        .eq2_data(32'd0),
        .eq3_data(32'd0),
        .dec0_valid(dec_valid[0]),
        .dec1_valid(dec_valid[1]),
        .dec2_valid(dec_valid[2]),
        .dec3_valid(dec_valid[3]),
        .dec0_data(dec_data[0]),
        .dec1_data(dec_data[1]),
        .dec2_data(dec_data[2]),
        .dec3_data(dec_data[3]),
        .cap_clk(cap_clk),
        .cap_rst_n(cap_rst_n),
        .cap_in(104'd0),
        .cap_out(cap_out),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(20'd0),
        .scan_out(scan_out)
    );

    // Read the lane handshakes at the lane pins
    assign lane_ready = {dut.u_lane3.in_ready, dut.u_lane2.in_ready, dut.u_lane1.in_ready, dut.u_lane0.in_ready};
    assign lane_valid = {dut.u_lane3.out_valid, dut.u_lane2.out_valid, dut.u_lane1.out_valid, dut.u_lane0.out_valid};

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        known_check #(.NAME($sformatf("dec%0d_valid", lane))) u_valid (
            .clock(clk), .enable(checking), .value(dec_valid[lane]), .unknown(unknown[lane]));
        known_check #(.NAME($sformatf("dec%0d_data", lane)), .WIDTH(40)) u_data (
            .clock(clk), .enable(checking), .value(dec_data[lane]), .unknown(unknown[4 + lane]));
        known_check #(.NAME($sformatf("u_lane%0d in_ready", lane))) u_lane_ready (
            .clock(clk), .enable(checking), .value(lane_ready[lane]), .unknown(unknown[8 + lane]));
        known_check #(.NAME($sformatf("u_lane%0d out_valid", lane))) u_lane_valid (
            .clock(clk), .enable(checking), .value(lane_valid[lane]), .unknown(unknown[12 + lane]));
    end

    int cap_unknown;
    known_check #(.NAME("cap_out"), .WIDTH(104)) u_cap_out (
        .clock(cap_clk), .enable(cap_checking), .value(cap_out), .unknown(cap_unknown));

    // Require zero words between decisions, and no valid or ready during reset
    always @(negedge clk) begin
        if (checking) begin
            for (int lane = 0; lane < 4; lane++) begin
                if (dec_valid[lane] === 0 && dec_data[lane] !== 0) begin
                    failures++;
                    $error("dec%0d_data is %h with dec%0d_valid low", lane, dec_data[lane], lane);
                end
            end
            if (!rst_n && (dec_valid !== 0 || lane_ready !== 0)) begin
                failures++;
                $error("dec_valid is %b and the lanes' in_ready %b during rst_n", dec_valid, lane_ready);
            end
        end
    end

    // Require a zero capture bus during its reset
    always @(negedge cap_clk) begin
        if (cap_checking && !cap_rst_n && cap_out !== 0) begin
            failures++;
            $error("cap_out is %h during cap_rst_n", cap_out);
        end
    end

    // Clock the unknown state, then hold each reset for its minimum length in its own clock
    initial begin
        $display("mawenzi_icf reset: %0d clocks of each domain from an unknown state before the resets", IDLE_CLOCKS);
        repeat (IDLE_CLOCKS) @(negedge clk);

        // Require unknown outputs here, which shows that the run starts from an unknown state
        $display("mawenzi_icf reset: before the resets dec_valid is %b and the lanes' in_ready %b", dec_valid, lane_ready);
        if (!$isunknown({dec_valid, lane_ready})) begin
            $error("mawenzi_icf reset: the outputs are known before any reset");
        end

        rst_n = 0;
        $display("mawenzi_icf reset: rst_n low for %0d clk cycles from %0.3f ns", RESET_CLOCKS, $realtime);
        @(negedge clk);
        checking = 1;
        repeat (RESET_CLOCKS - 1) @(negedge clk);
        rst_n = 1;
        $display("mawenzi_icf reset: rst_n released at %0.3f ns", $realtime);
    end
    initial begin
        repeat (IDLE_CLOCKS) @(negedge cap_clk);
        cap_rst_n = 0;
        $display("mawenzi_icf reset: cap_rst_n low for %0d cap_clk cycles from %0.3f ns", RESET_CLOCKS, $realtime);
        @(negedge cap_clk);
        cap_checking = 1;
        repeat (RESET_CLOCKS - 1) @(negedge cap_clk);
        cap_rst_n = 1;
        $display("mawenzi_icf reset: cap_rst_n released at %0.3f ns", $realtime);
    end

    // Run idle, then judge
    initial begin
        wait (checking && cap_checking && rst_n && cap_rst_n);
        $display("mawenzi_icf reset: running %0d clocks", RUN_CLOCKS);
        repeat (RUN_CLOCKS) @(negedge clk);
        foreach (unknown[index]) begin
            failures += unknown[index];
        end
        failures += cap_unknown;
        if (failures != 0) begin
            $error("mawenzi_icf reset: %0d unknown or nonzero output samples after reset", failures);
            $display("RESET FAIL");
        end else begin
            $display("RESET PASS");
        end
        $finish;
    end

endmodule
