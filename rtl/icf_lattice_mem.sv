// Lattice state memory

module icf_lattice_mem #(
  parameter bit USED = 1'b1
) (
  // A memory of a pass that its unit does not run leaves every input open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data
  /* verilator lint_on UNUSEDSIGNAL */
);

  // Build the banks only for a pass that the unit runs. The blocks carry the
  // bank names, so the macros keep the floorplan's names at either unit count.
  if (USED) begin : u_bank_a
    // Bank A holds {kI, kQ}
    icf_sram_2p256x32 u_sram (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data[63:32]),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data[63:32])
    );
  end

  if (USED) begin : u_bank_b
    // Bank B holds {bdI, bdQ, pw}
    icf_sram_2p256x32 u_sram (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data[31:0]),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data[31:0])
    );
  end

  if (!USED) begin : g_unused
    assign rd_data = '0;
  end

endmodule
