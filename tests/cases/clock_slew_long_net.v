// Clock slew case

module clock_slew_long_net (
  clk
);

  input clk;

  wire clknet_5_25_0_clk_regs;

  BUFx24_ASAP7_75t_L clkbuf_5_25_0_clk_regs (
    .A (clk),
    .Y (clknet_5_25_0_clk_regs)
  );

  BUFx24_ASAP7_75t_L clkbuf_leaf_37_clk_regs (
    .A (clknet_5_25_0_clk_regs)
  );

  BUFx24_ASAP7_75t_L clkbuf_leaf_116_clk_regs (
    .A (clknet_5_25_0_clk_regs)
  );

  BUFx24_ASAP7_75t_L clkbuf_leaf_117_clk_regs (
    .A (clknet_5_25_0_clk_regs)
  );

  BUFx24_ASAP7_75t_L clkbuf_leaf_118_clk_regs (
    .A (clknet_5_25_0_clk_regs)
  );

  INVx13_ASAP7_75t_L clkload11 (
    .A (clknet_5_25_0_clk_regs)
  );

endmodule
