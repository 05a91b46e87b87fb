// Small lane with one chain of two flops

module mcr_lane(clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire a, b;

  SDFHx1_ASAP7_75t_R \lane_stage[0] (.CLK(clk), .D(scan_en), .SE(scan_en), .SI(scan_in[0]), .QN(a));
  SDFHx1_ASAP7_75t_R \lane_stage[1] (.CLK(clk), .D(a), .SE(scan_en), .SI(a), .QN(b));
  BUFx2_ASAP7_75t_R out_buffer (.A(b), .Y(scan_out[0]));
endmodule
