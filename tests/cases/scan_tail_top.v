// Small top whose lane chain ends in a tail flop of the top

module scan_tail(clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire lane_out, tail_q, q0;

  mcr_lane u_lane0 (.clk(clk), .scan_en(scan_en), .scan_in(scan_in[0]), .scan_out(lane_out));
  SDFHx1_ASAP7_75t_R scan_tail_0 (.CLK(clk), .D(lane_out), .SE(scan_en), .SI(lane_out), .QN(tail_q));
  BUFx2_ASAP7_75t_R output_buffer (.A(tail_q), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R \top_stage (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[1]), .QN(q0));

  assign scan_out[1] = q0;
endmodule
