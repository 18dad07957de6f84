// Lattice state memory

module icf_lattice_mem (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data
);

  // Bank A holds {kI, kQ}
  icf_sram_2p256x32 u_bank_a (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[63:32]),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[63:32])
  );

  // Bank B holds {bdI, bdQ, pw}
  icf_sram_2p256x32 u_bank_b (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[31:0]),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[31:0])
  );

endmodule
