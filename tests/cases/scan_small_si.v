// Small stitched netlist with a scan input reconnected

module scan_small(clk, bus_clk, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input bus_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire gated_clk;
  wire scan_in_buffered;
  wire q0, q1, q2, q3, q4, q4_buffered;
  wire d1, d2;

  BUFx2_ASAP7_75t_R input_buffer (.A(scan_in[0]), .Y(scan_in_buffered));
  ICGx1_ASAP7_75t_R clock_gate (.CLK(clk), .ENA(data_in), .SE(scan_en), .GCLK(gated_clk));
  NAND2xp5_ASAP7_75t_SL logic0 (.A(q0), .B(data_in), .Y(d1));
  INVx1_ASAP7_75t_L logic1 (.A(q1), .Y(d2));

  SDFHx1_ASAP7_75t_L \stage[0]$_DFF_P_ (.CLK(clk), .D(data_in), .SE(scan_en), .SI(scan_in_buffered), .QN(q0));
  SDFHx1_ASAP7_75t_R \stage[1]$_DFF_P_ (.CLK(gated_clk), .D(d1), .SE(scan_en), .SI(q0), .QN(q1));
  SDFHx2_ASAP7_75t_SL \stage[2]$_DFF_P_ (.CLK(clk), .D(d2), .SE(scan_en), .SI(q0), .QN(q2));

  SDFHx1_ASAP7_75t_L \bus.stage[0]$_DFF_P_ (.CLK(bus_clk), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
  SDFHx1_ASAP7_75t_L \bus.stage[1]$_DFF_P_ (.CLK(bus_clk), .D(q3), .SE(scan_en), .SI(q3), .QN(q4));
  BUFx2_ASAP7_75t_R output_buffer (.A(q4), .Y(q4_buffered));
  TAPCELL_ASAP7_75t_R tap ();

  assign scan_out[0] = q2;
  assign scan_out[1] = q4_buffered;
  assign data_out = q2;
endmodule
