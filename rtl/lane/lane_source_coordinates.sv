// Source coordinate stage

module lane_source_coordinates (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [8:0]            volume_exponent,
  input  logic                  advance,
  input  logic                  in_valid,
  input  logic [1:0][2:0][13:0] in_position,
  input  logic [7:0]            in_weight,
  output logic                  out_valid,
  output logic [1:0][2:0][7:0]  out_base,
  output logic [1:0][2:0][7:0]  out_upper,
  output logic [1:0][2:0][3:0]  out_fraction,
  output logic [7:0]            out_weight
);

  logic                 clk_l5;
  logic [2:0][7:0]      limit;
  logic [2:0][7:0]      limit_next;
  logic [1:0][2:0][7:0] base;
  logic [1:0][2:0][7:0] upper;
  logic [1:0][2:0][3:0] fraction;

  // Derive the last voxel per axis, N - 1 = 8 x 2^e - 1. The exponents are
  // static between invalidations, so the extra register stage is harmless.
  for (genvar a = 0; a < 3; a++) begin : g_limit
    logic [2:0] exponent;

    assign exponent = volume_exponent[3 * a +: 3];

    for (genvar i = 0; i < 5; i++) begin : g_bit
      assign limit_next[a][3 + i] = exponent > 3'(i);
    end

    assign limit_next[a][2:0] = 3'b111;
  end

  always_ff @(posedge clk) begin
    limit <= limit_next;
  end

  // clamp, split and find the upper neighbour
  for (genvar p = 0; p < 2; p++) begin : g_phase
    for (genvar a = 0; a < 3; a++) begin : g_axis
      logic [13:0] position;
      logic        below;
      logic        above;

      assign position = in_position[p][a];
      assign below = position[13];
      assign above = !position[13] && position[12:4] >= {1'b0, limit[a]};

      assign base[p][a] = below ? 8'd0 : above ? limit[a] : position[11:4];
      assign upper[p][a] = below ? 8'd1 : above ? limit[a] : position[11:4] + 8'd1;
      assign fraction[p][a] = (below || above) ? 4'd0 : position[3:0];
    end
  end

  clock_gate u_gate_l5 (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (clk_l5)
  );

  // L5 register
  always_ff @(posedge clk_l5) begin
    out_base <= base;
    out_upper <= upper;
    out_fraction <= fraction;
    out_weight <= in_weight;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

endmodule
