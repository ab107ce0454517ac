module reset_poles
  import oic_pkg::*;
#(
  parameter bit CORRECTION = 1'b0,
  parameter int SHORTEST_RESET = 8
) (
  input  logic                            lane_reset,
  input  logic [SKEW_WIDTH-1:0]           lane_skew,
  input  logic                            lane_valid,
  input  logic [CODE_WIDTH-1:0]           lane_code,
  input  logic [COUNT_WIDTH-1:0]          lane_nprev,
  input  logic                            lane_switch,
  input  logic [POLE_WIDTH*BRANCHES-1:0]  lane_pole,
  input  logic [POLE_WIDTH*BRANCHES-1:0]  lane_pole_power,
  input  logic [STATE_WIDTH*BRANCHES-1:0] lane_state,
  input  logic [COEF_WIDTH-1:0]           lane_coef_data,
  input  logic [STATE_WIDTH*BRANCHES-1:0] chain_in_ps
);

  logic                            clk_core;
  logic                            lane_out_valid;
  logic [CORR_WIDTH-1:0]           lane_out_corr;
  logic [STATE_WIDTH*BRANCHES-1:0] chain_out_ps;
  logic                            reset_seen = 1'b0;
  logic [4:0]                      cycles_after = 5'd0;
  logic [3:0]                      reset_cycles = 4'd0;
  logic [SKEW_WIDTH-1:0]           skew_held;
  logic [POLE_WIDTH*BRANCHES-1:0]  pole_held;
  logic [POLE_WIDTH*BRANCHES-1:0]  power_held;

  clock_source u_clock (
    .clk (clk_core)
  );

  oic_tile u_tile (
    .clk_core        (clk_core),
    .lane_reset      (lane_reset),
    .lane_skew       (lane_skew),
    .lane_valid      (lane_valid),
    .lane_code       (lane_code),
    .lane_nprev      (lane_nprev),
    .lane_switch     (lane_switch),
    .lane_pole       (lane_pole),
    .lane_pole_power (lane_pole_power),
    .lane_state      (lane_state),
    .lane_coef_read  (),
    .lane_coef_addr  (),
    .lane_coef_data  (lane_coef_data),
    .lane_out_valid  (lane_out_valid),
    .lane_out_code   (),
    .lane_out_corr   (lane_out_corr),
    .chain_in_ps     (chain_in_ps),
    .chain_out_ps    (chain_out_ps),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        ()
  );

  // strap and poles held from any first value, cycles since the reset
  always_ff @(posedge clk_core) begin
    skew_held <= lane_skew;
    pole_held <= lane_pole;
    power_held <= lane_pole_power;
    if (lane_reset) begin
      reset_seen <= 1'b1;
      cycles_after <= 5'd0;
    end else if (cycles_after != 5'd31) begin
      cycles_after <= cycles_after + 5'd1;
    end
    if (!lane_reset) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd15) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
  end

  // The tile starts in any state and is reset, and no switch block is sent. Both pole copies must
  // then keep their reset value of zero, whatever the pole inputs hold and whatever switch bits the
  // delay lines kept. With every change and every static term at zero, a zero pole gives a zero
  // partial sum from the first block after the reset on, and a correction of zero (0x80) for
  // every live block.
  always_comb begin
    if (!reset_seen) assume (lane_reset);
    if (!lane_reset && reset_cycles != 4'd0) assume (reset_cycles >= 4'(SHORTEST_RESET));
    assume (!lane_switch);
    assume (lane_skew == skew_held && lane_skew <= SKEW_WIDTH'(9));
    assume (lane_pole == pole_held && lane_pole_power == power_held);
    assume (lane_code[CODE_WIDTH-1 -: COUNT_WIDTH] == lane_nprev);
    assume (lane_coef_data[COEF_FIELD_WIDTH-1:0] == '0);
    if (CORRECTION) begin
      // a chain input of zero, as lane 0 has, keeps the chain multiply out of this check
      assume (chain_in_ps == '0);
      if (reset_seen && lane_out_valid) assert (lane_out_corr == 8'h80);
    end else begin
      if (reset_seen && cycles_after > 5'(lane_skew) + 5'd1) assert (chain_out_ps == '0);
    end
  end

endmodule
