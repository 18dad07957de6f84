// Lane model for the top's unit testbenches

module lane_model #(
  parameter int LATENCY = 20
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        in_ready,
  output logic        out_valid,
  output logic [39:0] out_data
);

  localparam int SPACING = 8;

  logic [31:0]               queue [$];
  logic [LATENCY-1:0]        pipe_valid = '0;
  logic [LATENCY-1:0][39:0]  pipe_data = '0;
  int                        since_start = SPACING;
  int                        hold = 0;

  // Take words while the queue has room
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue.delete();
      in_ready <= 1'b0;
      pipe_valid <= '0;
      since_start = SPACING;
    end else begin
      logic        start;
      logic [31:0] head;
      logic [39:0] word;

      if (in_valid && in_ready) begin
        queue.push_back(in_data);
      end

      // Start a symbol or marker at most every eight clocks, settings and clears at once
      start = 1'b0;
      word = '0;
      since_start++;
      if (hold > 0) begin
        hold--;
      end else if (queue.size() != 0) begin
        head = queue[0];
        if (head[31:30] == 2'd1 || head[31:30] == 2'd2) begin
          void'(queue.pop_front());
        end else if (since_start >= SPACING) begin
          void'(queue.pop_front());
          start = 1'b1;
          since_start = 0;
          // Leave a symbol with bit 0 set uncancelled, as kind 1
          if (head[31:30] == 2'd3) begin
            word = {2'd3, 2'd0, head[29:25], 31'd0};
          end else begin
            word = {head[0] ? 2'd1 : 2'd0, 2'd0, head[29:25], head[24], head[23:20], head[11:8], head[22:12],
                    head[10:0]};
          end
        end
      end
      pipe_valid <= {pipe_valid[LATENCY-2:0], start};
      pipe_data <= {pipe_data[LATENCY-2:0], word};
      in_ready <= queue.size() < 12 && $urandom_range(9) != 0;
      if ($urandom_range(99) == 0) begin
        hold = $urandom_range(1, 60);
      end
    end
  end

  assign out_valid = pipe_valid[LATENCY-1];
  assign out_data = pipe_data[LATENCY-1];

endmodule
