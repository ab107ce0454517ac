module oic_chain_stage
  import oic_pkg::*;
(
  input  logic clk_core,
  input  logic reset,
  input  logic scan_en,
  input  logic pole_load,
  input  logic [POLE_WIDTH*BRANCHES-1:0] lane_pole,
  input  logic [6:0] change,
  input  logic [STATE_WIDTH*BRANCHES-1:0] chain_in_ps,
  output logic [STATE_WIDTH*BRANCHES-1:0] chain_out_ps
);

  logic pole_clk;

  // pole copy, kept as its radix-4 digits
  oic_clock_gate u_pole_gate (
    .clk         (clk_core),
    .enable      (pole_load | reset),
    .test_enable (scan_en),
    .gated_clk   (pole_clk)
  );

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : lane_branch
    logic [6:0] next_one;
    logic [5:0] next_two;
    logic [5:0] next_negative;
    logic [6:0] one;
    logic [5:0] two;
    logic [5:0] negative;
    logic [15:0] partial_sum;

    oic_pole_digits u_digits (
      .pole     (lane_pole[POLE_WIDTH*branch +: POLE_WIDTH]),
      .one      (next_one),
      .two      (next_two),
      .negative (next_negative)
    );

    always_ff @(posedge pole_clk) begin
      if (reset) begin
        one <= '0;
        two <= '0;
        negative <= '0;
      end else begin
        one <= next_one;
        two <= next_two;
        negative <= next_negative;
      end
    end

    // ps = (p * chain_in + 2048 + (d << 18)) >>> 12
    oic_pole_multiply #(
      .ADDEND_WIDTH (7),
      .ADDEND_SHIFT (18),
      .SUM_WIDTH    (28)
    ) u_multiply (
      .one        (one),
      .two        (two),
      .negative   (negative),
      .operand    (chain_in_ps[STATE_WIDTH*branch +: STATE_WIDTH]),
      .addend     (change),
      .result     (partial_sum),
      .tree_sum   (),
      .tree_carry ()
    );

    // partial-sum register at the east pins
    always_ff @(posedge clk_core) begin
      chain_out_ps[STATE_WIDTH*branch +: STATE_WIDTH] <= partial_sum;
    end
  end

endmodule
