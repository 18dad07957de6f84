// Scan chain shift check

`timescale 1ns/1ps

module scan_chain_check #(
    parameter int NUMBER = 0,
    parameter int MAX_SHIFTS = 8192
) (
    input  logic clock,
    input  logic enable,
    input  logic scan_out,
    output logic scan_in,
    output logic done,
    output logic failed
);

    int length;
    int invert;
    int seed;
    int shifts;
    int shift;
    logic [31:0] state;
    logic stream [MAX_SHIFTS];
    logic seen [MAX_SHIFTS];

    // Draw the next bit of a xorshift generator
    function automatic logic next_bit();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state[31];
    endfunction

    // Find the lag at which every sample matches the stream, 0 for none. The
    // last 32 lags are left out, so that a chance match of a few bits is not a length.
    function automatic int found_length(logic flip);
        for (int lag = 1; lag < shifts - 32; lag++) begin
            bit fits = 1;
            for (int index = lag; index < shifts && fits; index++) begin
                fits = seen[index] === (stream[index - lag] ^ flip);
            end
            if (fits) begin
                return lag;
            end
        end
        return 0;
    endfunction

    initial begin
        if (!$value$plusargs($sformatf("length%0d=%%d", NUMBER), length)) begin
            $error("chain %0d: no length given", NUMBER);
            length = 0;
        end
        if (!$value$plusargs($sformatf("invert%0d=%%d", NUMBER), invert)) begin
            $error("chain %0d: no inversion given", NUMBER);
            invert = 0;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end

        // Fill the chain with one pattern, then push it out with a second
        shifts = 2 * length + 16;
        if (shifts > MAX_SHIFTS) begin
            $error("chain %0d: %0d shifts exceed the bench's %0d", NUMBER, shifts, MAX_SHIFTS);
            shifts = MAX_SHIFTS;
        end
        state = 32'h9e37_79b9 ^ (seed * 32'h0001_0001) ^ (NUMBER * 32'h2545_f491);
        if (state == 0) begin
            state = 1;
        end
        for (int index = 0; index < shifts; index++) begin
            stream[index] = next_bit();
        end
    end

    // Sample and drive on the falling edge, so that each rising edge shifts one bit
    initial begin
        scan_in = 0;
        done = 0;
        failed = 0;
        wait (enable === 1);
        for (shift = 0; shift < shifts; shift++) begin
            @(negedge clock);
            seen[shift] = scan_out;
            scan_in = stream[shift];
        end
        @(negedge clock);
        scan_in = 0;
        check();
        done = 1;
    end

    task automatic check();
        int wrong = 0;
        int unknown = 0;
        int first = -1;
        int found;
        int opposite = 0;
        string verdict;
        // Compare every bit that left the chain
        for (int index = length; index < shifts; index++) begin
            if ($isunknown(seen[index])) begin
                unknown++;
            end
            if (seen[index] !== (stream[index - length] ^ invert[0])) begin
                wrong++;
                if (first < 0) begin
                    first = index - length;
                end
            end
        end
        // Name the length that fits, in either polarity
        found = found_length(invert[0]);
        if (found == 0) begin
            opposite = found_length(!invert[0]);
        end
        if (found != 0) begin
            verdict = $sformatf("%0d found", found);
        end else if (opposite != 0) begin
            verdict = $sformatf("%0d found with the opposite polarity", opposite);
        end else begin
            verdict = "no length fits";
        end

        if (length == 0 || wrong != 0 || found != length) begin
            failed = 1;
            $error("chain %0d: %0d flops expected, %0s, %0d of %0d bits wrong (%0d unknown), first wrong bit %0d",
                   NUMBER, length, verdict, wrong, shifts - length, unknown, first);
        end else begin
            $display("chain %0d: %0d flops%0s, %0d bits out as shifted in", NUMBER, length,
                     invert[0] ? ", inverting" : "", shifts - length);
        end
    endtask

endmodule
