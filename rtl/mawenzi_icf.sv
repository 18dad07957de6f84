// Mawenzi-ICF top

module mawenzi_icf (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         eq0_valid,
  input  logic [31:0]  eq0_data,
  input  logic         eq1_valid,
  input  logic [31:0]  eq1_data,
  input  logic         eq2_valid,
  input  logic [31:0]  eq2_data,
  input  logic         eq3_valid,
  input  logic [31:0]  eq3_data,

  output logic         dec0_valid,
  output logic [39:0]  dec0_data,
  output logic         dec1_valid,
  output logic [39:0]  dec1_data,
  output logic         dec2_valid,
  output logic [39:0]  dec2_data,
  output logic         dec3_valid,
  output logic [39:0]  dec3_data,

  input  logic         cap_clk,
  input  logic         cap_rst_n,
  input  logic [103:0] cap_in,
  output logic [103:0] cap_out,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic             core_rst_n;

  logic [3:0]       eq_valid;
  logic [3:0][31:0] eq_data;
  logic [3:0]       dec_valid;
  logic [3:0][39:0] dec_data;

  logic [3:0]       word_valid;
  logic [3:0][31:0] word_data;
  logic [3:0]       request_valid;
  logic [3:0][4:0]  request_context;
  logic [3:0][1:0]  request_kind;
  logic [3:0][24:0] request_payload;
  logic [3:0]       request_drop;

  logic             table_write;
  logic [6:0]       table_index;
  logic [7:0]       table_entry;
  logic [1:0]       table_read_bank;
  logic [31:0][7:0] table_read_row;

  logic             marker_request;
  logic             marker_settings;
  logic [1:0]       marker_input;
  logic [1:0]       marker_lane;
  logic [4:0]       marker_context;
  logic             marker_done;
  logic [3:0]       marker_seen;
  logic [3:0][4:0]  marker_seen_context;

  logic             reverse_write;
  logic [1:0]       reverse_lane;
  logic [4:0]       reverse_context;
  logic [6:0]       reverse_global;

  logic             stats_command;
  logic             stats_switch;
  logic             stats_auto;
  logic [3:0]       stats_code;
  logic             snapshot_request;
  logic             snapshot_valid;
  logic [3:0][15:0] snapshot_count;

  logic [3:0]       update_valid;
  logic [3:0]       uncancelled_valid;
  logic [3:0][6:0]  update_context;
  logic [3:0][10:0] update_soft_i;
  logic [3:0][10:0] update_soft_q;
  logic [3:0]       offer_valid;
  logic [3:0][39:0] offer_data;
  logic [3:0]       offer_take;

  logic [3:0]       lane_in_valid;
  logic [3:0][31:0] lane_in_data;
  logic [3:0]       lane_in_ready;
  logic [3:0]       lane_out_valid;
  logic [3:0][39:0] lane_out_data;

  // Gather the streams
  assign eq_valid = {eq3_valid, eq2_valid, eq1_valid, eq0_valid};
  assign eq_data = {eq3_data, eq2_data, eq1_data, eq0_data};

  assign dec0_valid = dec_valid[0];
  assign dec1_valid = dec_valid[1];
  assign dec2_valid = dec_valid[2];
  assign dec3_valid = dec_valid[3];
  assign dec0_data = dec_data[0];
  assign dec1_data = dec_data[1];
  assign dec2_data = dec_data[2];
  assign dec3_data = dec_data[3];

  // Burst decisions reach the statistics from the output registers
  for (genvar l = 0; l < 4; l++) begin : gen_update
    assign update_context[l] = dec_data[l][37:31];
    assign update_soft_i[l] = dec_data[l][21:11];
    assign update_soft_q[l] = dec_data[l][10:0];
  end

  // Core reset
  icf_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  icf_ctx_router u_router (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .eq_valid         (eq_valid),
    .eq_data          (eq_data),
    .word_valid       (word_valid),
    .word_data        (word_data),
    .request_valid    (request_valid),
    .request_context  (request_context),
    .request_kind     (request_kind),
    .request_payload  (request_payload),
    .request_drop     (request_drop),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_entry      (table_entry),
    .table_read_bank  (table_read_bank),
    .table_read_row   (table_read_row),
    .marker_request   (marker_request),
    .marker_settings  (marker_settings),
    .marker_input     (marker_input),
    .marker_lane      (marker_lane),
    .marker_context   (marker_context),
    .marker_done      (marker_done),
    .snapshot_request (snapshot_request),
    .snapshot_valid   (snapshot_valid),
    .snapshot_count   (snapshot_count),
    .lane_valid       (lane_in_valid),
    .lane_data        (lane_in_data),
    .lane_ready       (lane_in_ready)
  );

  icf_cfg_decoder u_decoder (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .word_valid           (word_valid),
    .word_data            (word_data),
    .request_valid        (request_valid),
    .request_context      (request_context),
    .request_kind         (request_kind),
    .request_payload      (request_payload),
    .request_drop         (request_drop),
    .table_write          (table_write),
    .table_index          (table_index),
    .table_entry          (table_entry),
    .table_read_bank      (table_read_bank),
    .table_read_row       (table_read_row),
    .marker_request       (marker_request),
    .marker_settings      (marker_settings),
    .marker_input         (marker_input),
    .marker_lane          (marker_lane),
    .marker_context       (marker_context),
    .marker_done          (marker_done),
    .marker_seen          (marker_seen),
    .marker_seen_context  (marker_seen_context),
    .reverse_write        (reverse_write),
    .reverse_lane         (reverse_lane),
    .reverse_context      (reverse_context),
    .reverse_global       (reverse_global),
    .stats_command        (stats_command),
    .stats_switch         (stats_switch),
    .stats_auto           (stats_auto),
    .stats_code           (stats_code)
  );

  // Lanes
  icf_lane u_lane0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (lane_in_valid[0]),
    .in_data   (lane_in_data[0]),
    .in_ready  (lane_in_ready[0]),
    .out_valid (lane_out_valid[0]),
    .out_data  (lane_out_data[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  icf_lane u_lane1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (lane_in_valid[1]),
    .in_data   (lane_in_data[1]),
    .in_ready  (lane_in_ready[1]),
    .out_valid (lane_out_valid[1]),
    .out_data  (lane_out_data[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  icf_lane u_lane2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (lane_in_valid[2]),
    .in_data   (lane_in_data[2]),
    .in_ready  (lane_in_ready[2]),
    .out_valid (lane_out_valid[2]),
    .out_data  (lane_out_data[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  icf_lane u_lane3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (lane_in_valid[3]),
    .in_data   (lane_in_data[3]),
    .in_ready  (lane_in_ready[3]),
    .out_valid (lane_out_valid[3]),
    .out_data  (lane_out_data[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  icf_out_merge u_merge (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .lane_valid           (lane_out_valid),
    .lane_data            (lane_out_data),
    .reverse_write        (reverse_write),
    .reverse_lane         (reverse_lane),
    .reverse_context      (reverse_context),
    .reverse_global       (reverse_global),
    .marker_seen          (marker_seen),
    .marker_seen_context  (marker_seen_context),
    .update_valid         (update_valid),
    .uncancelled_valid    (uncancelled_valid),
    .offer_valid          (offer_valid),
    .offer_data           (offer_data),
    .offer_take           (offer_take),
    .dec_valid            (dec_valid),
    .dec_data             (dec_data)
  );

  icf_err_stats u_stats (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .update_valid      (update_valid),
    .update_context    (update_context),
    .update_soft_i     (update_soft_i),
    .update_soft_q     (update_soft_q),
    .uncancelled_valid (uncancelled_valid),
    .command           (stats_command),
    .command_switch    (stats_switch),
    .command_auto      (stats_auto),
    .command_code      (stats_code),
    .snapshot_request  (snapshot_request),
    .snapshot_valid    (snapshot_valid),
    .snapshot_count    (snapshot_count),
    .offer_valid       (offer_valid),
    .offer_data        (offer_data),
    .offer_take        (offer_take)
  );

  icf_capture_pipe u_capture (
    .cap_clk   (cap_clk),
    .cap_rst_n (cap_rst_n),
    .test_mode (test_mode),
    .cap_in    (cap_in),
    .cap_out   (cap_out)
  );

  // Top chains are stitched after placement
  assign scan_out[19:16] = '0;

endmodule
