// Tile netlist with four short chains, one of them through an inverter
module bsa_tile (clk, scan_en, scan_in, scan_out, data_in, data_out);
  input clk;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  input data_in;
  output data_out;
  wire clock_buffered;
  wire enable_buffered;
  wire a_q, b_q, c_q, d_q, e_q, f_q, g_q, h_q;
  wire hold_0, hold_1, flipped;

  BUFx4_ASAP7_75t_R clock_root (.A(clk), .Y(clock_buffered));
  BUFx2_ASAP7_75t_R enable_root (.A(scan_en), .Y(enable_buffered));

  SDFHx1_ASAP7_75t_R a_reg (.CLK(clock_buffered), .D(data_in), .SE(enable_buffered), .SI(scan_in[0]), .QN(a_q));
  HB1xp67_ASAP7_75t_R hold0 (.A(a_q), .Y(hold_0));
  SDFHx1_ASAP7_75t_R b_reg (.CLK(clock_buffered), .D(a_q), .SE(enable_buffered), .SI(hold_0), .QN(b_q));
  BUFx2_ASAP7_75t_R out0 (.A(b_q), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_R c_reg (.CLK(clock_buffered), .D(b_q), .SE(enable_buffered), .SI(scan_in[1]), .QN(c_q));
  SDFHx1_ASAP7_75t_R d_reg (.CLK(clock_buffered), .D(c_q), .SE(enable_buffered), .SI(c_q), .QN(d_q));
  BUFx2_ASAP7_75t_R out1 (.A(d_q), .Y(scan_out[1]));

  SDFHx1_ASAP7_75t_R e_reg (.CLK(clock_buffered), .D(d_q), .SE(enable_buffered), .SI(scan_in[2]), .QN(e_q));
  HB1xp67_ASAP7_75t_R hold1 (.A(e_q), .Y(hold_1));
  SDFHx1_ASAP7_75t_R f_reg (.CLK(clock_buffered), .D(e_q), .SE(enable_buffered), .SI(hold_1), .QN(f_q));
  BUFx2_ASAP7_75t_R out2 (.A(f_q), .Y(scan_out[2]));

  SDFHx1_ASAP7_75t_R g_reg (.CLK(clock_buffered), .D(f_q), .SE(enable_buffered), .SI(scan_in[3]), .QN(g_q));
  INVx1_ASAP7_75t_R flip (.A(g_q), .Y(flipped));
  SDFHx1_ASAP7_75t_R h_reg (.CLK(clock_buffered), .D(g_q), .SE(enable_buffered), .SI(flipped), .QN(h_q));
  BUFx2_ASAP7_75t_R out3 (.A(h_q), .Y(scan_out[3]));
  BUFx2_ASAP7_75t_R result (.A(h_q), .Y(data_out));
endmodule
