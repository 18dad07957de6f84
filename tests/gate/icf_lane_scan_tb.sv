// Lane scan shift testbench

`timescale 1ns/1ps

module icf_lane_scan_tb;

    localparam int CHAINS = 4;
    localparam real PERIOD_NS = 40.0;

    logic clk = 0;
    logic rst_n = 0;
    logic scan_en = 1;
    logic test_mode = 1;
    logic enable = 0;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] done;
    logic [CHAINS-1:0] failed;
    logic in_ready;
    logic out_valid;
    logic [39:0] out_data;

    always #(PERIOD_NS / 2) clk = ~clk;

    icf_lane dut (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(1'b0),
        .in_data(32'd0),
        .in_ready(in_ready),
        .out_valid(out_valid),
        .out_data(out_data),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        scan_chain_check #(.NUMBER(chain)) u_check (
            .clock(clk),
            .enable(enable),
            .scan_out(scan_out[chain]),
            .scan_in(scan_in[chain]),
            .done(done[chain]),
            .failed(failed[chain])
        );
    end

    // Reset in shift mode, then shift every chain at once
    initial begin
        int chains;
        if ($value$plusargs("chains=%d", chains) && chains != CHAINS) begin
            $error("netlist has %0d chains, the bench drives %0d", chains, CHAINS);
        end
        $display("icf_lane scan shift: %0d chains, shift period %0.1f ns", CHAINS, PERIOD_NS);
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
        repeat (2) @(negedge clk);
        enable = 1;
        wait (&done);
        if (|failed) begin
            $error("icf_lane scan shift: %0d of %0d chains fail", $countones(failed), CHAINS);
            $display("SCAN FAIL");
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

    initial begin
        #(PERIOD_NS * 20000);
        $error("icf_lane scan shift: watchdog ran out");
        $finish;
    end

endmodule
