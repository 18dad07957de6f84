// Lane port check
module icf_lane_port_check
  import icf_model_pkg::*;
  import icf_scoreboard_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        in_valid,
  input logic [31:0] in_data,
  input logic        in_ready,
  input logic        out_valid,
  input logic [39:0] out_data
);

  int lane = -1;
  int now = 0;

  // Take the lane number from the instance name
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane") lane = path[i + 6] - "0";
    end
    if (lane < 0 || lane >= LANES) $fatal(1, "lane port check bound at %s", path);
    lane_port_checks++;
  end

  always @(negedge rst_n) lane_port_reset(lane, now);

  always @(posedge clk) begin
    now++;
    lane_port_clock(lane, now, rst_n, test_mode, in_valid, in_data, in_ready, out_valid, out_data);
  end

endmodule

bind icf_lane icf_lane_port_check u_port_check (.*);
