// Pass-through bus stages

module bus_pipe (
  input  logic         bus_clk,
  input  logic         bus_reset,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  output logic [255:0] out_data,
  output logic         out_valid
);

  logic [255:0] stage_data;
  logic         stage_valid;

  // pass data through, not reset
  always_ff @(posedge bus_clk) begin
    stage_data <= in_data;
    out_data <= stage_data;
  end

  // pass valid through
  always_ff @(posedge bus_clk) begin
    if (bus_reset) begin
      stage_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      out_valid <= stage_valid;
    end
  end

endmodule
