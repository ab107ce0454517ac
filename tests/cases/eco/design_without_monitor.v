module design_small(clk_core);
  input clk_core;
  DFFHQNx1_ASAP7_75t_L \u_egress.dac_valid$_SDFF_PN0_  (
    .CLK(clk_core)
  );
endmodule
