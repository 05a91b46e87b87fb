// Displacement interpolator

module lane_displacement_interpolator (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  in_valid,
  input  logic [479:0]          in_control,
  input  logic [1:0]            in_lane,
  input  logic [5:0]            in_cell_x,
  input  logic [7:0]            in_y,
  input  logic [7:0]            in_z,
  input  logic [5:0][1:0]       in_y_weight,
  input  logic [5:0][1:0]       in_lane_weight,
  input  logic [7:0]            in_weight,
  output logic                  busy,
  output logic                  out_valid,
  output logic [1:0][2:0][13:0] out_position,
  output logic [7:0]            out_weight
);

  logic                  clk_l2;
  logic                  clk_l3;
  logic                  clk_l4;
  logic                  valid_l2;
  logic                  valid_l3;

  logic [5:0][1:0][1:0][19:0] plane_rows;
  logic [2:0][7:0]       origin;

  logic [5:0][1:0][1:0][19:0] plane_rows_l2;
  logic [1:0]            z_weight_l2;
  logic [2:0][7:0]       origin_l2;
  logic [7:0]            weight_l2;

  logic [5:0][1:0][19:0] position_rows;
  logic [5:0][1:0][19:0] position_rows_l3;
  logic [7:0]            weight_l3;
  logic [1:0][2:0][13:0] position;

  // gate each stage by the valid of the stage before
  clock_gate u_gate_l2 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_l2)
  );

  clock_gate u_gate_l3 (
    .clk         (clk),
    .enable      (valid_l2),
    .test_enable (scan_en),
    .gated_clk   (clk_l3)
  );

  clock_gate u_gate_l4 (
    .clk         (clk),
    .enable      (valid_l3),
    .test_enable (scan_en),
    .gated_clk   (clk_l4)
  );

  // A weight pair (4 - l, l) with l < 4 gives a (4 - l) + b l as the sum over
  // the bits i of l of (l[i] ? b : a) << i, plus a. Applied along x and y
  // this leaves nine selected corners per plane and no multiplier. The plane
  // sum is registered in carry-save form, 20 bits wide so that the rows
  // still add up exactly after the z step.
  for (genvar m = 0; m < 6; m++) begin : g_component
    for (genvar kz = 0; kz < 2; kz++) begin : g_plane
      logic [3:0][19:0] corner;
      logic [8:0][19:0] chosen;
      logic [8:0][19:0] operand;

      for (genvar k = 0; k < 4; k++) begin : g_corner
        logic [9:0] point;

        assign point = in_control[60 * (4 * kz + k) + 10 * m +: 10];
        assign corner[k] = {{10{point[9]}}, point};
      end

      assign chosen[0] = corner[{in_y_weight[m][0], in_lane_weight[m][0]}];
      assign chosen[1] = corner[{in_y_weight[m][0], in_lane_weight[m][1]}];
      assign chosen[2] = corner[{in_y_weight[m][1], in_lane_weight[m][0]}];
      assign chosen[3] = corner[{in_y_weight[m][1], in_lane_weight[m][1]}];
      assign chosen[4] = corner[{in_y_weight[m][0], 1'b0}];
      assign chosen[5] = corner[{in_y_weight[m][1], 1'b0}];
      assign chosen[6] = corner[{1'b0, in_lane_weight[m][0]}];
      assign chosen[7] = corner[{1'b0, in_lane_weight[m][1]}];
      assign chosen[8] = corner[0];

      assign operand[0] = chosen[0];
      assign operand[1] = {chosen[1][18:0], 1'b0};
      assign operand[2] = {chosen[2][18:0], 1'b0};
      assign operand[3] = {chosen[3][17:0], 2'b00};
      assign operand[4] = chosen[4];
      assign operand[5] = {chosen[5][18:0], 1'b0};
      assign operand[6] = chosen[6];
      assign operand[7] = {chosen[7][18:0], 1'b0};
      assign operand[8] = chosen[8];

      lane_carry_save_tree #(
        .WIDTH (20),
        .COUNT (9)
      ) u_tree (
        .operand (operand),
        .rows    (plane_rows[m][kz])
      );
    end
  end

  assign origin[0] = {in_cell_x, in_lane};
  assign origin[1] = in_y;
  assign origin[2] = in_z;

  // L2 register
  always_ff @(posedge clk_l2) begin
    plane_rows_l2 <= plane_rows;
    z_weight_l2 <= in_z[1:0];
    origin_l2 <= origin;
    weight_l2 <= in_weight;
  end

  // Interpolate along z and add 1024 x o + 32 before the shift. Because
  // 1024 x o is a multiple of 64, the sum equals 64 x (16 x o + d) plus the
  // dropped fraction. L3 keeps it in carry-save form and L4 adds the rows.
  for (genvar m = 0; m < 6; m++) begin : g_position
    logic [6:0][19:0] operand;

    for (genvar r = 0; r < 2; r++) begin : g_row
      logic [19:0] lower;
      logic [19:0] upper;

      assign lower = plane_rows_l2[m][0][r];
      assign upper = plane_rows_l2[m][1][r];
      assign operand[3 * r] = z_weight_l2[0] ? upper : lower;
      assign operand[3 * r + 1] = {(z_weight_l2[1] ? upper[18:0] : lower[18:0]), 1'b0};
      assign operand[3 * r + 2] = lower;
    end

    assign operand[6] = {2'b00, origin_l2[m % 3], 10'b0000100000};

    lane_carry_save_tree #(
      .WIDTH (20),
      .COUNT (7)
    ) u_tree (
      .operand (operand),
      .rows    (position_rows[m])
    );
  end

  // L3 register
  always_ff @(posedge clk_l3) begin
    position_rows_l3 <= position_rows;
    weight_l3 <= weight_l2;
  end

  // add the rows and drop the fraction
  for (genvar m = 0; m < 6; m++) begin : g_sum
    logic [19:0] total;

    assign total = position_rows_l3[m][0] + position_rows_l3[m][1];
    assign position[m / 3][m % 3] = total[19:6];
  end

  // L4 register
  always_ff @(posedge clk_l4) begin
    out_position <= position;
    out_weight <= weight_l3;
  end

  assign busy = valid_l2 | valid_l3 | out_valid;

  // track valid samples
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_l2 <= 1'b0;
      valid_l3 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_l2 <= in_valid;
      valid_l3 <= valid_l2;
      out_valid <= valid_l3;
    end
  end

endmodule
