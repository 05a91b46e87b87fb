// Displacement store

module disp_store (
  input  logic            clk,
  input  logic [7:0]      rd_en,
  input  logic [7:0][6:0] rd_addr,
  output logic [7:0][63:0] rd_data,
  input  logic [7:0]      wr_en,
  input  logic [6:0]      wr_addr,
  input  logic [63:0]     wr_data
);

  // place one macro per parity
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    sram_2p #(
      .WORDS (128)
    ) u_sram (
      .clk     (clk),
      .rd_en   (rd_en[bank]),
      .rd_addr (rd_addr[bank]),
      .rd_data (rd_data[bank]),
      .wr_en   (wr_en[bank]),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask ({64{1'b1}})
    );
  end

endmodule
