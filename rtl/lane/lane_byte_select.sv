// Byte select

module lane_byte_select (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  output_ready,
  input  logic                  read_issue,
  input  logic [1:0][7:0][2:0]  read_byte,
  input  logic [1:0][2:0]       read_parity,
  input  logic [1:0][2:0][3:0]  read_fraction,
  input  logic [7:0]            read_weight,
  input  logic [1:0][7:0][63:0] read_data,
  output logic                  out_valid,
  output logic [1:0][7:0][7:0]  out_voxel,
  output logic [1:0][2:0][3:0]  out_fraction,
  output logic [7:0]            out_weight
);

  logic                 clk_l8;
  logic                 clk_l9;
  logic                 valid_l8;
  logic [1:0][7:0][2:0] byte_l8;
  logic [1:0][2:0]      parity_l8;
  logic [1:0][2:0][3:0] fraction_l8;
  logic [7:0]           weight_l8;
  logic [1:0][7:0][7:0] bank_voxel;
  logic [1:0][7:0][7:0] corner_voxel;

  // hold the byte selects beside the banks while they read
  clock_gate u_gate_l8 (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (clk_l8)
  );

  always_ff @(posedge clk_l8) begin
    byte_l8 <= read_byte;
    parity_l8 <= read_parity;
    fraction_l8 <= read_fraction;
    weight_l8 <= read_weight;
  end

  // pick one byte per bank, then put the banks in corner order
  for (genvar p = 0; p < 2; p++) begin : g_phase
    for (genvar j = 0; j < 8; j++) begin : g_bank
      assign bank_voxel[p][j] = read_data[p][j][8 * byte_l8[p][j] +: 8];
    end

    for (genvar k = 0; k < 8; k++) begin : g_corner
      assign corner_voxel[p][k] = bank_voxel[p][3'(k) ^ parity_l8[p]];
    end
  end

  clock_gate u_gate_l9 (
    .clk         (clk),
    .enable      (output_ready & valid_l8),
    .test_enable (scan_en),
    .gated_clk   (clk_l9)
  );

  // L9 register
  always_ff @(posedge clk_l9) begin
    out_voxel <= corner_voxel;
    out_fraction <= fraction_l8;
    out_weight <= weight_l8;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_l8 <= 1'b0;
      out_valid <= 1'b0;
    end else if (output_ready) begin
      valid_l8 <= read_issue;
      out_valid <= valid_l8;
    end
  end

endmodule
