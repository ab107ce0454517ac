module glue_apply(clk_core, enable_qn, released_rdata_top, read_data_top);
  input clk_core;
  input enable_qn;
  input released_rdata_top;
  output read_data_top;
  wire _1_;
  DFFHQNx1_ASAP7_75t_L \u_limit_monitor.lane_hit[0]$_DFF_P_  (
    .QN(_1_),
    .CLK(clk_core),
    .D(enable_qn)
  );
  OR2x2_ASAP7_75t_L _2_ (
    .Y(read_data_top),
    .A(released_rdata_top),
    .B(_1_)
  );
endmodule
