// Lane slicer

module icf_slicer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_valid,
  input  logic        issue_start,
  input  logic        issue_marker,
  input  logic [4:0]  issue_ctx,
  input  logic        issue_clear,
  input  logic        issue_gap,
  input  logic [11:0] issue_i,
  input  logic [11:0] issue_q,
  input  logic [2:0]  issue_const,
  // Leave the step code unread. The stage units use it, and the port keeps
  // the issue bus the same at every unit.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  issue_step,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [11:0] pred_i,
  input  logic [11:0] pred_q,
  output logic        noise_valid,
  output logic [11:0] noise_i,
  output logic [11:0] noise_q,
  output logic        out_valid,
  output logic [39:0] out_data
);

  localparam logic [1:0] KIND_DECISION = 2'd0;
  localparam logic [1:0] KIND_UNCANCELLED = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd3;

  localparam logic [2:0] CONST_QPSK = 3'd0;
  localparam logic [2:0] CONST_QAM16 = 3'd1;
  localparam logic [2:0] CONST_QAM32 = 3'd2;
  localparam logic [2:0] CONST_QAM64 = 3'd3;
  localparam logic [2:0] CONST_QAM128 = 3'd4;

  function automatic logic [11:0] sat12(input logic [12:0] value);
    if (value[12] != value[11]) begin
      sat12 = value[12] ? 12'h800 : 12'h7ff;
    end else begin
      sat12 = value[11:0];
    end
  endfunction

  function automatic logic [10:0] sat11(input logic [12:0] value);
    if (value[12:10] != {3{value[12]}}) begin
      sat11 = value[12] ? 11'h400 : 11'h3ff;
    end else begin
      sat11 = value[10:0];
    end
  endfunction

  function automatic logic [12:0] difference(input logic [11:0] a, input logic [11:0] b);
    difference = {a[11], a} - {b[11], b};
  endfunction

  // Map the code to log2 of the half spacing
  function automatic logic [3:0] spacing_shift(input logic [2:0] code);
    case (code)
      CONST_QPSK: spacing_shift = 4'd10;
      CONST_QAM16: spacing_shift = 4'd9;
      CONST_QAM32: spacing_shift = 4'd8;
      CONST_QAM64: spacing_shift = 4'd8;
      CONST_QAM128: spacing_shift = 4'd7;
      default: spacing_shift = 4'd7;
    endcase
  endfunction

  // Map the code to half the levels
  function automatic logic [3:0] half_levels(input logic [2:0] code);
    case (code)
      CONST_QPSK: half_levels = 4'd1;
      CONST_QAM16: half_levels = 4'd2;
      CONST_QAM32: half_levels = 4'd3;
      CONST_QAM64: half_levels = 4'd4;
      CONST_QAM128: half_levels = 4'd6;
      default: half_levels = 4'd8;
    endcase
  endfunction

  // Slice one axis to a clamped odd level
  function automatic logic signed [4:0] axis_level(input logic [11:8] x, input logic [2:0] code);
    logic signed [3:0] pair;
    logic signed [4:0] level;
    logic signed [4:0] limit;
    case (code)
      CONST_QPSK: pair = {4{x[11]}};
      CONST_QAM16: pair = {{2{x[11]}}, x[11:10]};
      CONST_QAM32: pair = {x[11], x[11:9]};
      CONST_QAM64: pair = {x[11], x[11:9]};
      default: pair = x[11:8];
    endcase
    level = {pair, 1'b1};
    limit = $signed({half_levels(code) - 4'd1, 1'b1});
    if (level > limit) begin
      axis_level = limit;
    end else if (level < -limit) begin
      axis_level = -limit;
    end else begin
      axis_level = level;
    end
  endfunction

  function automatic logic [11:0] magnitude(input logic [11:0] x);
    magnitude = x[11] ? (~x + 12'd1) : x;
  endfunction

  function automatic logic signed [4:0] signed_level(input logic negative, input logic [4:0] size);
    signed_level = negative ? -$signed(size) : $signed(size);
  endfunction

  // Subtract the prediction, none for an uncancelled symbol
  logic [11:0] prediction_i;
  logic [11:0] prediction_q;

  assign prediction_i = (issue_clear || !issue_start) ? 12'd0 : pred_i;
  assign prediction_q = (issue_clear || !issue_start) ? 12'd0 : pred_q;

  logic        corrected_valid;
  logic        corrected_start;
  logic        corrected_marker;
  logic [4:0]  corrected_ctx;
  logic        corrected_gap;
  logic [2:0]  corrected_const;
  logic [11:0] corrected_i;
  logic [11:0] corrected_q;
  logic [11:0] symbol_i;
  logic [11:0] symbol_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_valid <= 1'b0;
      corrected_start <= 1'b0;
      corrected_marker <= 1'b0;
      corrected_ctx <= '0;
      corrected_gap <= 1'b0;
      corrected_const <= '0;
      corrected_i <= '0;
      corrected_q <= '0;
      symbol_i <= '0;
      symbol_q <= '0;
    end else begin
      corrected_valid <= issue_valid;
      corrected_start <= issue_start;
      corrected_marker <= issue_marker;
      if (issue_valid || issue_marker) begin
        corrected_ctx <= issue_ctx;
      end
      if (issue_valid) begin
        corrected_gap <= issue_gap;
        corrected_const <= issue_const;
        corrected_i <= sat12(difference(issue_i, prediction_i));
        corrected_q <= sat12(difference(issue_q, prediction_q));
        symbol_i <= issue_i;
        symbol_q <= issue_q;
      end
    end
  end

  // Slice each axis
  logic signed [4:0] square_i;
  logic signed [4:0] square_q;

  assign square_i = axis_level(corrected_i[11:8], corrected_const);
  assign square_q = axis_level(corrected_q[11:8], corrected_const);

  // Move cross corners inward
  logic [11:0] magnitude_i;
  logic [11:0] magnitude_q;
  logic [4:0]  square_size_i;
  logic [4:0]  square_size_q;
  logic        corner;
  logic [4:0]  corner_level;
  logic signed [4:0] level_i;
  logic signed [4:0] level_q;

  assign magnitude_i = magnitude(corrected_i);
  assign magnitude_q = magnitude(corrected_q);
  assign square_size_i = square_i[4] ? 5'(-square_i) : square_i;
  assign square_size_q = square_q[4] ? 5'(-square_q) : square_q;

  always_comb begin
    corner = 1'b0;
    corner_level = 5'd3;
    if (corrected_const == CONST_QAM32) begin
      corner = (square_size_i == 5'd5) && (square_size_q == 5'd5);
      corner_level = 5'd3;
    end else if (corrected_const == CONST_QAM128) begin
      corner = (square_size_i >= 5'd9) && (square_size_q >= 5'd9);
      corner_level = 5'd7;
    end
  end

  always_comb begin
    level_i = square_i;
    level_q = square_q;
    if (corner) begin
      if (magnitude_i > magnitude_q) begin
        level_q = signed_level(square_q[4], corner_level);
      end else begin
        level_i = signed_level(square_i[4], corner_level);
      end
    end
  end

  // Form decision and soft value
  logic [11:0] decision_i;
  logic [11:0] decision_q;
  logic [3:0]  index_i;
  logic [3:0]  index_q;
  logic [10:0] soft_i;
  logic [10:0] soft_q;

  logic signed [11:0] wide_level_i;
  logic signed [11:0] wide_level_q;

  assign wide_level_i = 12'(level_i);
  assign wide_level_q = 12'(level_q);
  assign decision_i = wide_level_i <<< spacing_shift(corrected_const);
  assign decision_q = wide_level_q <<< spacing_shift(corrected_const);
  assign index_i = level_i[4:1] + half_levels(corrected_const);
  assign index_q = level_q[4:1] + half_levels(corrected_const);
  assign soft_i = sat11(difference(corrected_i, decision_i));
  assign soft_q = sat11(difference(corrected_q, decision_q));

  // Register the output word. Only a start forms a noise sample.
  logic        decided_valid;
  logic        decided_gap;
  logic [11:0] decided_i;
  logic [11:0] decided_q;
  logic [11:0] delayed_i;
  logic [11:0] delayed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
      decided_valid <= 1'b0;
      decided_gap <= 1'b0;
      decided_i <= '0;
      decided_q <= '0;
      delayed_i <= '0;
      delayed_q <= '0;
    end else begin
      out_valid <= corrected_valid || corrected_marker;
      decided_valid <= corrected_start;
      if (corrected_valid) begin
        out_data <= {corrected_start ? KIND_DECISION : KIND_UNCANCELLED, 2'b00, corrected_ctx,
                     corrected_gap, index_i, index_q, soft_i, soft_q};
        decided_gap <= corrected_gap;
        decided_i <= decision_i;
        decided_q <= decision_q;
        delayed_i <= symbol_i;
        delayed_q <= symbol_q;
      end else if (corrected_marker) begin
        out_data <= {KIND_MARKER, 2'b00, corrected_ctx, 31'd0};
      end
    end
  end

  // Form the noise sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_valid <= 1'b0;
      noise_i <= '0;
      noise_q <= '0;
    end else begin
      noise_valid <= decided_valid;
      if (decided_valid) begin
        noise_i <= decided_gap ? delayed_i : sat12(difference(delayed_i, decided_i));
        noise_q <= decided_gap ? delayed_q : sat12(difference(delayed_q, decided_q));
      end
    end
  end

endmodule
