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

  logic                 clk_l11;
  logic                 clk_l12;
  logic                 valid_l11;
  logic [5:0][15:0]     low_operand;
  logic [3:0][15:0]     high_operand;
  logic [15:0]          low_sum;
  logic [15:0]          high_sum;
  logic [15:0]          low_sum_l11;
  logic [15:0]          high_sum_l11;
  logic [15:0]          blend;

  clock_gate u_gate_l11 (
    .clk         (clk),
    .enable      (advance & in_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_l11)
  );

  clock_gate u_gate_l12 (
    .clk         (clk),
    .enable      (advance & valid_l11),
    .test_enable (scan_en),
    .gated_clk   (clk_l12)
  );

  // Sum s0 (256 - w) + s1 w as the bits i of w selecting (w[i] ? s1 : s0) << i,
  // plus s0. L11 adds the low and high weight bits apart, L12 joins them.
  for (genvar i = 0; i < 4; i++) begin : g_low
    assign low_operand[i] = {8'b0, in_weight[i] ? in_sample[1] : in_sample[0]} << i;
    assign high_operand[i] = {8'b0, in_weight[i + 4] ? in_sample[1] : in_sample[0]} << (i + 4);
  end

  assign low_operand[4] = {8'b0, in_sample[0]};
  assign low_operand[5] = 16'd128;

  lane_adder_tree #(
    .WIDTH (16),
    .COUNT (6)
  ) u_low (
    .operand (low_operand),
    .sum     (low_sum)
  );

  lane_adder_tree #(
    .WIDTH (16),
    .COUNT (4)
  ) u_high (
    .operand (high_operand),
    .sum     (high_sum)
  );

  always_ff @(posedge clk_l11) begin
    low_sum_l11 <= low_sum;
    high_sum_l11 <= high_sum;
  end

  // join the two halves and drop the fraction
  assign blend = low_sum_l11 + high_sum_l11;

  always_ff @(posedge clk_l12) begin
    out_sample <= blend[15:8];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_l11 <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      valid_l11 <= in_valid;
      out_valid <= valid_l11;
    end
  end

endmodule
