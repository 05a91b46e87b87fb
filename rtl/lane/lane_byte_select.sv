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

  logic                 clk_l6;
  logic                 clk_l7;
  logic                 valid_l6;
  logic [1:0][7:0][2:0] byte_l6;
  logic [1:0][2:0]      parity_l6;
  logic [1:0][2:0][3:0] fraction_l6;
  logic [7:0]           weight_l6;
  logic [1:0][7:0][7:0] bank_voxel;
  logic [1:0][7:0][7:0] corner_voxel;

  // hold the byte selects beside the banks while they read
  clock_gate u_gate_l6 (
    .clk         (clk),
    .enable      (read_issue),
    .test_enable (scan_en),
    .gated_clk   (clk_l6)
  );

  always_ff @(posedge clk_l6) begin
    byte_l6 <= read_byte;
    parity_l6 <= read_parity;
    fraction_l6 <= read_fraction;
    weight_l6 <= read_weight;
  end

  // pick one byte per bank, then put the banks in corner order
  for (genvar p = 0; p < 2; p++) begin : g_phase
    for (genvar j = 0; j < 8; j++) begin : g_bank
      assign bank_voxel[p][j] = read_data[p][j][8 * byte_l6[p][j] +: 8];
    end

    for (genvar k = 0; k < 8; k++) begin : g_corner
      assign corner_voxel[p][k] = bank_voxel[p][3'(k) ^ parity_l6[p]];
    end
  end

  clock_gate u_gate_l7 (
    .clk         (clk),
    .enable      (output_ready & valid_l6),
    .test_enable (scan_en),
    .gated_clk   (clk_l7)
  );

  // L7 register
  always_ff @(posedge clk_l7) begin
    out_voxel <= corner_voxel;
    out_fraction <= fraction_l6;
    out_weight <= weight_l6;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_l6 <= 1'b0;
      out_valid <= 1'b0;
    end else if (output_ready) begin
      valid_l6 <= read_issue;
      out_valid <= valid_l6;
    end
  end

endmodule
