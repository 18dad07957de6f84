// Top scan shift testbench

`timescale 1ns/1ps

module mawenzi_icf_scan_tb;

    localparam int CHAINS = 20;
    localparam int CAPTURE_CHAIN = 19;
    localparam real PERIOD_NS = 40.0;

    logic clk = 0;
    logic cap_clk = 0;
    logic rst_n = 0;
    logic cap_rst_n = 0;
    logic scan_en = 1;
    logic test_mode = 1;
    logic enable = 0;
    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] chain_clock;
    logic [CHAINS-1:0] done;
    logic [CHAINS-1:0] failed;
    logic [3:0] dec_valid;
    logic [39:0] dec_data [4];
    logic [103:0] cap_out;

    // Run both clocks at the shift period, the capture clock a quarter period later
    always #(PERIOD_NS / 2) clk = ~clk;
    initial begin
        #(PERIOD_NS / 4);
        forever #(PERIOD_NS / 2) cap_clk = ~cap_clk;
    end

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
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        assign chain_clock[chain] = chain == CAPTURE_CHAIN ? cap_clk : clk;
        scan_chain_check #(.NUMBER(chain)) u_check (
            .clock(chain_clock[chain]),
            .enable(enable),
            .scan_out(scan_out[chain]),
            .scan_in(scan_in[chain]),
            .done(done[chain]),
            .failed(failed[chain])
        );
    end

    // Reset both domains in shift mode, then shift every chain at once
    initial begin
        int chains;
        if ($value$plusargs("chains=%d", chains) && chains != CHAINS) begin
            $error("netlist has %0d chains, the bench drives %0d", chains, CHAINS);
        end
        $display("mawenzi_icf scan shift: %0d chains, shift period %0.1f ns", CHAINS, PERIOD_NS);
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
        cap_rst_n = 1;
        repeat (2) @(negedge clk);
        enable = 1;
        wait (&done);
        if (|failed) begin
            $error("mawenzi_icf scan shift: %0d of %0d chains fail", $countones(failed), CHAINS);
            $display("SCAN FAIL");
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

    initial begin
        #(PERIOD_NS * 20000);
        $error("mawenzi_icf scan shift: watchdog ran out");
        $finish;
    end

endmodule
