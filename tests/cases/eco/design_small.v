module design_small(clk_core);
  input clk_core;
  DFFHQNx1_ASAP7_75t_L \u_limit_monitor.lane_hit[0]$_SDFF_PP0_  (
    .CLK(clk_core)
  );
endmodule
