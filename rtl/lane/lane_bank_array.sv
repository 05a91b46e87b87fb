// Bank array

module lane_bank_array
  import mcr_pkg::*;
(
  input  logic                                clk,
  input  logic [1:0][7:0]                     read_enable,
  input  logic [1:0][7:0][BANK_ADDR_BITS-1:0] read_address,
  output logic [1:0][7:0][63:0]               read_data,
  input  logic                                write_valid,
  input  logic                                write_phase,
  input  logic [SLOT_BITS-1:0]                write_slot,
  input  logic [3:0]                          write_beat,
  input  logic [255:0]                        write_data
);

  logic [BANK_ADDR_BITS-1:0] write_address;

  // beat b fills word {slot, b >> 2, b & 1}
  assign write_address = {write_slot, write_beat[3:2], write_beat[0]};

  for (genvar p = 0; p < 2; p++) begin : g_phase
    for (genvar j = 0; j < 8; j++) begin : g_bank
      logic [63:0] word;
      logic        write_enable;

      // Byte {y1, x2:1} of bank {z0, y0, x0} is beat byte 16 y1 + 8 y0 + 2 x2:1 + x0.
      for (genvar n = 0; n < 8; n++) begin : g_byte
        assign word[8 * n +: 8] = write_data[8 * (16 * (n / 4) + 8 * ((j / 2) % 2) + 2 * (n % 4) + (j % 2)) +: 8];
      end

      // write the four banks of the beat's z parity
      assign write_enable = write_valid && write_phase == 1'(p) && write_beat[1] == 1'(j / 4);

      sram_2p #(
        .WORDS (BANK_WORDS)
      ) u_sram (
        .clk     (clk),
        .rd_en   (read_enable[p][j]),
        .rd_addr (read_address[p][j]),
        .rd_data (read_data[p][j]),
        .wr_en   (write_enable),
        .wr_addr (write_address),
        .wr_data (word),
        .wr_mask ({64{1'b1}})
      );
    end
  end

endmodule
