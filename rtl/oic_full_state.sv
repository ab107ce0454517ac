module oic_full_state
  import oic_pkg::*;
(
  input  logic clk_core,
  input  logic reset,
  input  logic scan_en,
  input  logic pole_load,
  input  logic [POLE_WIDTH*BRANCHES-1:0] lane_pole_power,
  input  logic [STATE_WIDTH*BRANCHES-1:0] lane_state,
  input  logic [STATE_WIDTH*BRANCHES-1:0] partial_sum,
  output logic [STATE_WIDTH*BRANCHES-1:0] full_state
);

  logic pole_clk;

  // pole power copy, kept as its radix-4 digits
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
    logic [15:0] branch_state;
    logic [29:0] tree_sum;
    logic [29:0] tree_carry;
    logic [12:0] low_total;
    logic [17:0] high_sum;
    logic [17:0] high_carry;
    logic low_carry;
    logic [17:0] state_sum;

    oic_pole_digits u_digits (
      .pole     (lane_pole_power[POLE_WIDTH*branch +: POLE_WIDTH]),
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

    // block state capture at the pins, edge 18
    always_ff @(posedge clk_core) begin
      branch_state <= lane_state[STATE_WIDTH*branch +: STATE_WIDTH];
    end

    // ps + rnd12(p^(i+1), S) = (p^(i+1) * S + 2048 + (ps << 12)) >>> 12
    oic_pole_multiply #(
      .ADDEND_WIDTH (16),
      .ADDEND_SHIFT (12),
      .SUM_WIDTH    (30)
    ) u_multiply (
      .one        (one),
      .two        (two),
      .negative   (negative),
      .operand    (branch_state),
      .addend     (partial_sum[STATE_WIDTH*branch +: STATE_WIDTH]),
      .result     (),
      .tree_sum   (tree_sum),
      .tree_carry (tree_carry)
    );

    // The tree's sum and carry load at edge 19 with the carry out of their low twelve bits, and
    // the upper bits are added at edge 20 ahead of the saturation.
    assign low_total = {1'b0, tree_sum[11:0]} + {1'b0, tree_carry[11:0]};

    always_ff @(posedge clk_core) begin
      high_sum <= tree_sum[29:12];
      high_carry <= tree_carry[29:12];
      low_carry <= low_total[12];
    end

    assign state_sum = high_sum + high_carry + 18'(low_carry);

    always_ff @(posedge clk_core) begin
      if (state_sum[17:15] == 3'b000 || state_sum[17:15] == 3'b111) begin
        full_state[STATE_WIDTH*branch +: STATE_WIDTH] <= state_sum[15:0];
      end else begin
        full_state[STATE_WIDTH*branch +: STATE_WIDTH] <= {state_sum[17], {15{~state_sum[17]}}};
      end
    end
  end

endmodule
