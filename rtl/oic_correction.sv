module oic_correction
  import oic_pkg::*;
(
  input  logic clk_core,
  input  logic [COEF_WIDTH-1:0] lane_coef_data,
  input  logic [STATE_WIDTH*BRANCHES-1:0] full_state,
  output logic [CORR_WIDTH-1:0] lane_out_corr
);

  localparam int FIELDS = BRANCHES + 1;
  localparam int DIGITS = STATE_WIDTH / 2;
  localparam int ROWS = DIGITS * BRANCHES + 2;
  // acc + 2^17 needs 30 bits at four branches and 29 at two or three
  localparam int SUM_WIDTH = BRANCHES > 3 ? 30 : 29;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - 18;

  // half-up rounding at bit 18, plus the weight of every row's sign bit,
  // which the rows carry inverted so that none needs sign extension
  function automatic logic [SUM_WIDTH-1:0] row_constant();
    longint value;
    value = longint'(1) << 17;
    for (int branch = 0; branch < BRANCHES; branch++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        value = value - (longint'(1) << (2 * digit + 13));
      end
    end
    value = value - (longint'(1) << 25);
    return SUM_WIDTH'(value);
  endfunction

  localparam logic [SUM_WIDTH-1:0] CONSTANT = row_constant();

  logic [COEF_FIELD_WIDTH*FIELDS-1:0] coefficient;
  logic [ROWS-1:0][SUM_WIDTH-1:0] rows;
  localparam int LOWER_ROWS = DIGITS * (BRANCHES / 2);
  localparam int UPPER_ROWS = ROWS - LOWER_ROWS;
  logic [1:0][SUM_WIDTH-1:0] half_sum;
  logic [1:0][SUM_WIDTH-1:0] half_carry;
  logic [3:0][SUM_WIDTH-1:0] registered_rows;
  logic [SUM_WIDTH-1:0] sum;
  logic [SUM_WIDTH-1:0] carry;
  logic [SUM_WIDTH-1:0] total;
  logic [ROUNDED_WIDTH-1:0] rounded;
  logic [7:0] saturated;

  // coefficient capture at the pins, edge 20; fields of unused branches are not kept
  always_ff @(posedge clk_core) begin
    coefficient <= lane_coef_data[COEF_FIELD_WIDTH*FIELDS-1:0];
  end

  // products g * s, radix-4 digits of the state
  for (genvar branch = 0; branch < BRANCHES; branch++) begin : lane_branch
    logic [11:0] gain;
    logic [STATE_WIDTH:0] extended;
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] negative;

    assign gain = coefficient[COEF_FIELD_WIDTH*(branch+1) +: COEF_FIELD_WIDTH];
    assign extended = {full_state[STATE_WIDTH*branch +: STATE_WIDTH], 1'b0};

    for (genvar digit = 0; digit < DIGITS; digit++) begin : product
      logic [2:0] bits;
      logic [13:0] multiple;
      logic [13:0] flipped;
      logic [SUM_WIDTH-1:0] placed;

      assign bits = extended[2*digit +: 3];
      assign one[digit] = bits[1] ^ bits[0];
      assign two[digit] = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      assign negative[digit] = bits[2] & ~(bits[1] & bits[0]);

      assign multiple = ({14{one[digit]}} & {{2{gain[11]}}, gain}) | ({14{two[digit]}} & {gain[11], gain, 1'b0});
      assign flipped = multiple ^ {14{negative[digit]}};
      assign placed = SUM_WIDTH'({~flipped[13], flipped[12:0]}) << (2 * digit);

      // a digit's negation bit sits in the next row's free low bits; the last
      // digit's sits just above the first row
      if (digit == 0) begin : first
        assign rows[DIGITS*branch+digit] = placed | (SUM_WIDTH'(negative[DIGITS-1]) << 14);
      end else begin : later
        assign rows[DIGITS*branch+digit] = placed | (SUM_WIDTH'(negative[digit-1]) << (2 * digit - 2));
      end
    end
  end

  // static term c0 << 14 and the constant
  assign rows[ROWS-2] = SUM_WIDTH'({~coefficient[11], coefficient[10:0]}) << 14;
  assign rows[ROWS-1] = CONSTANT;

  // Two trees at edge 21, the lower branches' rows in one and the upper branches' rows, the
  // static term and the constant in the other. Their sums and carries are added up at edge 22,
  // which had time to spare.
  oic_carry_save_tree #(
    .ROWS  (LOWER_ROWS),
    .WIDTH (SUM_WIDTH)
  ) u_lower_tree (
    .rows  (rows[LOWER_ROWS-1:0]),
    .sum   (half_sum[0]),
    .carry (half_carry[0])
  );

  oic_carry_save_tree #(
    .ROWS  (UPPER_ROWS),
    .WIDTH (SUM_WIDTH)
  ) u_upper_tree (
    .rows  (rows[ROWS-1:LOWER_ROWS]),
    .sum   (half_sum[1]),
    .carry (half_carry[1])
  );

  always_ff @(posedge clk_core) begin
    registered_rows <= {half_carry[1], half_sum[1], half_carry[0], half_sum[0]};
  end

  // (acc + 2^17) >>> 18 at edge 22
  oic_carry_save_tree #(
    .ROWS  (4),
    .WIDTH (SUM_WIDTH)
  ) u_tree (
    .rows  (registered_rows),
    .sum   (sum),
    .carry (carry)
  );

  assign total = sum + carry;

  always_ff @(posedge clk_core) begin
    rounded <= total[SUM_WIDTH-1:18];
  end

  // saturation and offset binary at edge 23, at the pins
  always_comb begin
    if (rounded[ROUNDED_WIDTH-1:7] == '0 || rounded[ROUNDED_WIDTH-1:7] == '1) begin
      saturated = rounded[7:0];
    end else begin
      saturated = {rounded[ROUNDED_WIDTH-1], {7{~rounded[ROUNDED_WIDTH-1]}}};
    end
  end

  always_ff @(posedge clk_core) begin
    lane_out_corr <= {~saturated[7], saturated[6:0]};
  end

endmodule
