// Known-value check of one output

`timescale 1ns/1ps

module known_check #(
    parameter string NAME = "output",
    parameter int WIDTH = 1
) (
    input  logic clock,
    input  logic enable,
    input  logic [WIDTH-1:0] value,
    output int unknown
);

    int clocks = 0;

    initial begin
        unknown = 0;
    end

    // Sample on the falling edge, away from the rising edge that moves the outputs
    always @(negedge clock) begin
        if (enable) begin
            clocks++;
            if ($isunknown(value)) begin
                unknown++;
                if (unknown <= 4) begin
                    $error("%s is %b at %0.3f ns", NAME, value, $realtime);
                end
            end
        end
    end

    final begin
        if (unknown != 0) begin
            $display("%s: unknown in %0d of %0d clocks", NAME, unknown, clocks);
        end else begin
            $display("%s: known in %0d clocks, last %0s", NAME, clocks,
                     WIDTH > 4 ? $sformatf("%h", value) : $sformatf("%b", value));
        end
    end

endmodule
