// Flat tile netlist in which a cell named like a hold buffer is a logic gate
module bsa_tile (clk, unload_shift, weight_enable, unload_data);
  input clk;
  input unload_shift;
  input weight_enable;
  output unload_data;
  wire shifted;
  wire gated;
  BUFx2_ASAP7_75t_L input1 (.A(unload_shift), .Y(shifted));
  AND2x2_ASAP7_75t_R hold7 (.A(shifted), .B(weight_enable), .Y(gated));
  DFFHQNx1_ASAP7_75t_R head (.CLK(clk), .D(gated), .QN(unload_data));
endmodule
