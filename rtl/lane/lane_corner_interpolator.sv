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

  logic                       clk_l10;
  logic                       clk_l11;
  logic                       clk_l12;
  logic                       clk_l13;
  logic                       valid_l10;
  logic                       valid_l11;
  logic                       valid_l12;

  logic [1:0][3:0][1:0][19:0] x_rows;
  logic [1:0][3:0][1:0][19:0] x_rows_l10;
  logic [1:0][1:0][1:0][3:0]  y_fraction_l10;
  logic [1:0][3:0]            z_fraction_l10;
  logic [7:0]                 weight_l10;

  logic [1:0][1:0][1:0][19:0] y_rows;
  logic [1:0][1:0][1:0][19:0] y_rows_l11;
  logic [1:0][1:0][3:0]       z_fraction_l11;
  logic [7:0]                 weight_l11;

  logic [1:0][1:0][19:0]      z_rows;
  logic [1:0][1:0][19:0]      z_rows_l12;
  logic [7:0]                 weight_l12;

  logic [1:0][7:0]            sample;

  clock_gate u_gate_l10 (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_l10)
  );

  clock_gate u_gate_l11 (
    .clk         (clk),
    .enable      (advance & valid_l10),
    .test_enable (scan_en),
    .gated_clk   (clk_l11)
  );

  clock_gate u_gate_l12 (
    .clk         (clk),
    .enable      (advance & valid_l11),
    .test_enable (scan_en),
    .gated_clk   (clk_l12)
  );

  clock_gate u_gate_l13 (
    .clk         (clk),
    .enable      (advance & valid_l12),
    .test_enable (scan_en),
    .gated_clk   (clk_l13)
  );

  // A weight pair (16 - f, f) gives a (16 - f) + b f as the sum over the bits
  // i of f of (f[i] ? b : a) << i, plus a. The x, y and z steps keep their
  // sums in carry-save form, and only L13 adds the last two rows. Every tree
  // is 20 bits wide, so the rows add up exactly modulo 2^20 and the weighted
  // sum (below 2^20) comes out unchanged.

  // L10, interpolate along x
  for (genvar p = 0; p < 2; p++) begin : g_x
    for (genvar q = 0; q < 4; q++) begin : g_pair
      logic [4:0][19:0] operand;

      for (genvar i = 0; i < 4; i++) begin : g_bit
        assign operand[i] = {12'b0, in_fraction[p][0][i] ? in_voxel[p][2 * q + 1] : in_voxel[p][2 * q]} << i;
      end

      assign operand[4] = {12'b0, in_voxel[p][2 * q]};

      lane_carry_save_tree #(
        .WIDTH (20),
        .COUNT (5)
      ) u_tree (
        .operand (operand),
        .rows    (x_rows[p][q])
      );
    end
  end

  always_ff @(posedge clk_l10) begin
    x_rows_l10 <= x_rows;
    z_fraction_l10 <= {in_fraction[1][2], in_fraction[0][2]};
    weight_l10 <= in_weight;
  end

  // The y and z fractions select whole rows, so each phase and row gets its
  // own copy of the register. The copies are kept apart in synthesis, which
  // would merge equal flops.
  for (genvar p = 0; p < 2; p++) begin : g_y_fraction
    for (genvar q = 0; q < 2; q++) begin : g_pair
      for (genvar r = 0; r < 2; r++) begin : g_row
        (* keep *) always_ff @(posedge clk_l10) begin
          y_fraction_l10[p][q][r] <= in_fraction[p][1];
        end
      end
    end
  end

  // L11, interpolate along y, one operand set per row
  for (genvar p = 0; p < 2; p++) begin : g_y
    for (genvar q = 0; q < 2; q++) begin : g_pair
      logic [9:0][19:0] operand;

      for (genvar r = 0; r < 2; r++) begin : g_row
        logic [19:0] lower;
        logic [19:0] upper;

        assign lower = x_rows_l10[p][2 * q][r];
        assign upper = x_rows_l10[p][2 * q + 1][r];

        for (genvar i = 0; i < 4; i++) begin : g_bit
          assign operand[5 * r + i] = (y_fraction_l10[p][q][r][i] ? upper : lower) << i;
        end

        assign operand[5 * r + 4] = lower;
      end

      lane_carry_save_tree #(
        .WIDTH (20),
        .COUNT (10)
      ) u_tree (
        .operand (operand),
        .rows    (y_rows[p][q])
      );
    end
  end

  always_ff @(posedge clk_l11) begin
    y_rows_l11 <= y_rows;
    weight_l11 <= weight_l10;
  end

  for (genvar p = 0; p < 2; p++) begin : g_z_fraction
    for (genvar r = 0; r < 2; r++) begin : g_row
      (* keep *) always_ff @(posedge clk_l11) begin
        z_fraction_l11[p][r] <= z_fraction_l10[p];
      end
    end
  end

  // L12, interpolate along z and add the rounding constant
  for (genvar p = 0; p < 2; p++) begin : g_z
    logic [10:0][19:0] operand;

    for (genvar r = 0; r < 2; r++) begin : g_row
      logic [19:0] lower;
      logic [19:0] upper;

      assign lower = y_rows_l11[p][0][r];
      assign upper = y_rows_l11[p][1][r];

      for (genvar i = 0; i < 4; i++) begin : g_bit
        assign operand[5 * r + i] = (z_fraction_l11[p][r][i] ? upper : lower) << i;
      end

      assign operand[5 * r + 4] = lower;
    end

    assign operand[10] = 20'd2048;

    lane_carry_save_tree #(
      .WIDTH (20),
      .COUNT (11)
    ) u_tree (
      .operand (operand),
      .rows    (z_rows[p])
    );
  end

  always_ff @(posedge clk_l12) begin
    z_rows_l12 <= z_rows;
    weight_l12 <= weight_l11;
  end

  // L13, add the rows and round
  for (genvar p = 0; p < 2; p++) begin : g_sample
    logic [19:0] total;

    assign total = z_rows_l12[p][0] + z_rows_l12[p][1];
    assign sample[p] = total[19:12];
  end

  always_ff @(posedge clk_l13) begin
    out_sample <= sample;
    out_weight <= weight_l12;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_l10 <= 1'b0;
      valid_l11 <= 1'b0;
      valid_l12 <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      valid_l10 <= in_valid;
      valid_l11 <= valid_l10;
      valid_l12 <= valid_l11;
      out_valid <= valid_l12;
    end
  end

endmodule
