module small (clk,
    wdata,
    flag_out,
    rdata);
 input clk;
 input [3:0] wdata;
 output flag_out;
 output [1:0] rdata;

 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;
 wire _08_;
 wire _09_;
 wire _10_;
 wire _11_;
 wire _12_;
 wire _13_;
 wire _14_;
 wire _15_;
 wire _16_;
 wire _17_;
 wire _18_;
 wire _19_;
 wire _20_;
 wire net1;
 wire net2;
 wire high;

 DFFHQNx1 \u_block.count[0]$_DFF_P_  (.CLK(clk),
    .D(wdata[0]),
    .QN(_00_));
 DFFHQNx1 \u_block.count[1]$_DFF_P_  (.CLK(clk),
    .D(wdata[1]),
    .QN(_01_));
 DFFHQNx1 \u_block.count[2]$_DFF_P_  (.CLK(clk),
    .D(wdata[2]),
    .QN(_02_));
 DFFHQNx1 \u_block.count[3]$_DFF_P_  (.CLK(clk),
    .D(wdata[3]),
    .QN(_03_));
 DFFHQNx1 \u_block.addr[0]$_DFF_P_  (.CLK(clk),
    .D(_17_),
    .QN(_04_));
 DFFHQNx1 \u_block.addr[1]$_DFF_P_  (.CLK(clk),
    .D(_18_),
    .QN(_05_));
 DFFHQNx1 \u_block.rare$_DFF_P_  (.CLK(clk),
    .D(wdata[0]),
    .QN(_06_));
 DFFHQNx1 \u_block.flag$_DFF_P_  (.CLK(clk),
    .D(net2),
    .QN(_07_));
 INVx1 _30_ (.A(_00_),
    .Y(_08_));
 INVx1 _31_ (.A(_01_),
    .Y(_09_));
 INVx1 _32_ (.A(_02_),
    .Y(_10_));
 INVx1 _33_ (.A(_03_),
    .Y(_11_));
 NAND2x1 _34_ (.A(_08_),
    .B(_09_),
    .Y(_12_));
 NAND2x1 _35_ (.A(_10_),
    .B(_11_),
    .Y(_13_));
 NOR2x1 _36_ (.A(_12_),
    .B(_13_),
    .Y(_14_));
 BUFx2 load1 (.A(_14_),
    .Y(net1));
 BUFx2 load2 (.A(net1),
    .Y(net2));
 INVx1 _37_ (.A(_04_),
    .Y(_15_));
 NAND2x1 _38_ (.A(_15_),
    .B(_05_),
    .Y(_16_));
 AOI21x1 _39_ (.A1(_06_),
    .A2(_08_),
    .B(_14_),
    .Y(_19_));
 INVx1 _40_ (.A(_19_),
    .Y(_20_));
 TIEHIx1 tie (.H(high));
 RAM u_ram (.Q({_18_,
    _17_}),
    .D(high));
 assign flag_out = _07_;
 assign rdata[0] = _16_;
 assign rdata[1] = _20_;
endmodule
