module frozen_apply(clk_core, rdata);
  input clk_core;
  output rdata;
  wire _5_;
  wire _6_;
  DFFHQNx1_ASAP7_75t_L \u_register_block.enable$_DFF_P_  (
    .QN(_5_),
    .CLK(clk_core),
    .D(_5_)
  );
  DFFHQNx1_ASAP7_75t_L \u_register_bridge.core_rdata[31]$_DFF_P_  (
    .QN(rdata),
    .CLK(clk_core),
    .D(_6_)
  );
  INVx1_ASAP7_75t_L _7_ (
    .Y(_6_),
    .A(_5_)
  );
endmodule
