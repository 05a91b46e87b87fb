// Temporal blend

module lane_temporal_blend (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            advance,
  input  logic            in_valid,
  input  logic [1:0][7:0] in_sample,
  input  logic [7:0]      in_weight,
  output logic            out_valid,
  output logic [7:0]      out_sample
);

  logic                 clk_l14;
  logic                 clk_l15;
  logic                 valid_l14;
  logic [9:0][15:0]     operand;
  logic [1:0][15:0]     rows;
  logic [1:0][15:0]     rows_l14;
  logic [15:0]          blend;

  clock_gate u_gate_l14 (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_l14)
  );

  clock_gate u_gate_l15 (
    .clk         (clk),
    .enable      (advance & valid_l14),
    .test_enable (scan_en),
    .gated_clk   (clk_l15)
  );

  // Sum s0 (256 - w) + s1 w as the bits i of w selecting (w[i] ? s1 : s0) << i,
  // plus s0 and the rounding constant. L14 compresses the ten operands into
  // two rows, L15 adds them.
  for (genvar i = 0; i < 8; i++) begin : g_bit
    assign operand[i] = {8'b0, in_weight[i] ? in_sample[1] : in_sample[0]} << i;
  end

  assign operand[8] = {8'b0, in_sample[0]};
  assign operand[9] = 16'd128;

  lane_carry_save_tree #(
    .WIDTH (16),
    .COUNT (10)
  ) u_tree (
    .operand (operand),
    .rows    (rows)
  );

  always_ff @(posedge clk_l14) begin
    rows_l14 <= rows;
  end

  // join the rows and drop the fraction
  assign blend = rows_l14[0] + rows_l14[1];

  always_ff @(posedge clk_l15) begin
    out_sample <= blend[15:8];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_l14 <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      valid_l14 <= in_valid;
      out_valid <= valid_l14;
    end
  end

endmodule
