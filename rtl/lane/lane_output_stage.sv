// Output stage

module lane_output_stage
  import mcr_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,
  input  logic       in_valid,
  input  logic [7:0] in_sample,
  input  logic       credit_return,
  output logic       output_ready,
  output logic       sample_valid,
  output logic [7:0] sample_data
);

  localparam int CREDIT_BITS = $clog2(COLLECTOR_DEPTH + 1);

  logic                   clk_l16;
  logic                   send;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;

  // send only against a collector credit
  assign send = output_ready & in_valid;
  assign credits_next = credits - CREDIT_BITS'(send) + CREDIT_BITS'(credit_return);

  // The back end of the pipeline advances only while a credit is left. The
  // flag is registered, so the stall reaches every stage from a flop.
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDIT_BITS'(COLLECTOR_DEPTH);
      output_ready <= 1'b1;
      sample_valid <= 1'b0;
    end else begin
      credits <= credits_next;
      output_ready <= credits_next != '0;
      sample_valid <= send;
    end
  end

  clock_gate u_gate_l16 (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (clk_l16)
  );

  // L16 register, at the port
  always_ff @(posedge clk_l16) begin
    sample_data <= in_sample;
  end

endmodule
