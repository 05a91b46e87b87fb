// Corner interpolator

module lane_corner_interpolator (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  advance,
  input  logic                  in_valid,
  input  logic [1:0][7:0][7:0]  in_voxel,
  input  logic [1:0][2:0][3:0]  in_fraction,
  input  logic [7:0]            in_weight,
  output logic                  out_valid,
  output logic [1:0][7:0]       out_sample,
  output logic [7:0]            out_weight
);

  logic                  clk_l8;
  logic                  clk_l9;
  logic                  clk_l10;
  logic                  valid_l8;
  logic                  valid_l9;

  logic [1:0][3:0][11:0] x_sum;
  logic [1:0][3:0][11:0] x_sum_l8;
  logic [1:0][1:0][3:0]  fraction_l8;
  logic [7:0]            weight_l8;

  logic [1:0][1:0][15:0] y_sum;
  logic [1:0][1:0][15:0] y_sum_l9;
  logic [1:0][3:0]       fraction_l9;
  logic [7:0]            weight_l9;

  logic [1:0][7:0]       sample;

  clock_gate u_gate_l8 (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_l8)
  );

  clock_gate u_gate_l9 (
    .clk         (clk),
    .enable      (advance & valid_l8),
    .test_enable (scan_en),
    .gated_clk   (clk_l9)
  );

  clock_gate u_gate_l10 (
    .clk         (clk),
    .enable      (advance & valid_l9),
    .test_enable (scan_en),
    .gated_clk   (clk_l10)
  );

  // A weight pair (16 - f, f) gives a (16 - f) + b f as the sum over the bits
  // i of f of (f[i] ? b : a) << i, plus a, so each step is one adder tree.

  // L8, interpolate along x
  for (genvar p = 0; p < 2; p++) begin : g_x
    for (genvar q = 0; q < 4; q++) begin : g_pair
      logic [4:0][11:0] operand;

      for (genvar i = 0; i < 4; i++) begin : g_bit
        assign operand[i] = {4'b0, in_fraction[p][0][i] ? in_voxel[p][2 * q + 1] : in_voxel[p][2 * q]} << i;
      end

      assign operand[4] = {4'b0, in_voxel[p][2 * q]};

      lane_adder_tree #(
        .WIDTH (12),
        .COUNT (5)
      ) u_sum (
        .operand (operand),
        .sum     (x_sum[p][q])
      );
    end
  end

  always_ff @(posedge clk_l8) begin
    x_sum_l8 <= x_sum;
    fraction_l8[0] <= in_fraction[0][2:1];
    fraction_l8[1] <= in_fraction[1][2:1];
    weight_l8 <= in_weight;
  end

  // L9, interpolate along y
  for (genvar p = 0; p < 2; p++) begin : g_y
    for (genvar q = 0; q < 2; q++) begin : g_pair
      logic [4:0][15:0] operand;

      for (genvar i = 0; i < 4; i++) begin : g_bit
        assign operand[i] = {4'b0, fraction_l8[p][0][i] ? x_sum_l8[p][2 * q + 1] : x_sum_l8[p][2 * q]} << i;
      end

      assign operand[4] = {4'b0, x_sum_l8[p][2 * q]};

      lane_adder_tree #(
        .WIDTH (16),
        .COUNT (5)
      ) u_sum (
        .operand (operand),
        .sum     (y_sum[p][q])
      );
    end
  end

  always_ff @(posedge clk_l9) begin
    y_sum_l9 <= y_sum;
    fraction_l9[0] <= fraction_l8[0][1];
    fraction_l9[1] <= fraction_l8[1][1];
    weight_l9 <= weight_l8;
  end

  // L10, interpolate along z and round
  for (genvar p = 0; p < 2; p++) begin : g_z
    logic [5:0][19:0] operand;
    logic [19:0]      z_sum;

    for (genvar i = 0; i < 4; i++) begin : g_bit
      assign operand[i] = {4'b0, fraction_l9[p][i] ? y_sum_l9[p][1] : y_sum_l9[p][0]} << i;
    end

    assign operand[4] = {4'b0, y_sum_l9[p][0]};
    assign operand[5] = 20'd2048;

    lane_adder_tree #(
      .WIDTH (20),
      .COUNT (6)
    ) u_sum (
      .operand (operand),
      .sum     (z_sum)
    );

    assign sample[p] = z_sum[19:12];
  end

  always_ff @(posedge clk_l10) begin
    out_sample <= sample;
    out_weight <= weight_l9;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_l8 <= 1'b0;
      valid_l9 <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      valid_l8 <= in_valid;
      valid_l9 <= valid_l8;
      out_valid <= valid_l9;
    end
  end

endmodule
