// Two-entry register slice

module register_slice #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready_q;
  logic             accept;
  logic             main_load;
  logic             main_fill;
  logic             skid_fill;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;

  // The ready seen by the sender is its own flop, equal to an empty skid
  // entry, so out_ready reaches only the load enables below. It drops with
  // rst a cycle before the entries clear, so no transfer is taken at an
  // edge at which they are in reset.
  assign in_ready = ready_q & ~rst;
  assign accept = in_valid & in_ready;

  // load the main entry when free or leaving
  assign main_load = ~out_valid | out_ready;
  assign main_fill = main_load & (skid_valid | accept);
  assign skid_fill = accept & ~main_load;

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_load) begin
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  // update valid and ready flags
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (main_load) begin
        out_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
      ready_q <= ~skid_valid_next;
    end
  end

  // gate the data entries
  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_fill),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_fill),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
