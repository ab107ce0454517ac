module glue_small(clk_core, enable_qn, data_qn, read_data);
  input clk_core;
  input enable_qn;
  input [1:0] data_qn;
  output read_data;
  wire _1_;
  NOR2xp33_ASAP7_75t_L _2_ (
    .Y(_1_),
    .A(enable_qn),
    .B(data_qn[0])
  );
  DFFHQNx1_ASAP7_75t_L \u_limit_monitor.lane_hit[0]$_DFF_P_  (
    .QN(read_data),
    .CLK(clk_core),
    .D(_1_)
  );
endmodule
