module oic_pole_multiply #(
  parameter int ADDEND_WIDTH = 7,
  parameter int ADDEND_SHIFT = 18,
  parameter int SUM_WIDTH = 28
) (
  input  logic [6:0] one,
  input  logic [5:0] two,
  input  logic [5:0] negative,
  input  logic [15:0] operand,
  input  logic [ADDEND_WIDTH-1:0] addend,
  output logic [SUM_WIDTH-13:0] result,
  output logic [SUM_WIDTH-1:0] tree_sum,
  output logic [SUM_WIDTH-1:0] tree_carry
);

  localparam int ROWS = 9;

  // rounding plus the weight of every row's sign bit, which the rows carry
  // inverted so that none needs sign extension
  function automatic logic [SUM_WIDTH-1:0] row_constant();
    longint value;
    value = 2048;
    for (int digit = 0; digit < 6; digit++) begin
      value = value - (longint'(1) << (2 * digit + 17));
    end
    value = value - (longint'(1) << 27);
    value = value - (longint'(1) << (ADDEND_SHIFT + ADDEND_WIDTH - 1));
    return SUM_WIDTH'(value);
  endfunction

  localparam logic [SUM_WIDTH-1:0] CONSTANT = row_constant();

  logic [ROWS-1:0][SUM_WIDTH-1:0] rows;
  logic [SUM_WIDTH-1:0] sum;
  logic [SUM_WIDTH-1:0] carry;
  logic [SUM_WIDTH-1:0] total;

  // partial products of the radix-4 digits
  for (genvar digit = 0; digit < 6; digit++) begin : product
    logic [17:0] multiple;
    logic [17:0] flipped;
    logic [SUM_WIDTH-1:0] placed;

    assign multiple = ({18{one[digit]}} & {{2{operand[15]}}, operand}) | ({18{two[digit]}} & {operand[15], operand, 1'b0});
    assign flipped = multiple ^ {18{negative[digit]}};
    assign placed = SUM_WIDTH'({~flipped[17], flipped[16:0]}) << (2 * digit);

    // the previous digit's negation bit sits in this row's two free low bits
    if (digit == 0) begin : first
      assign rows[digit] = placed;
    end else begin : later
      assign rows[digit] = placed | (SUM_WIDTH'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  // top digit, 0 or +1
  logic [15:0] top_multiple;

  assign top_multiple = {16{one[6]}} & operand;
  assign rows[6] = (SUM_WIDTH'({~top_multiple[15], top_multiple[14:0]}) << 12) | (SUM_WIDTH'(negative[5]) << 10);

  // addend and rounding rows
  assign rows[7] = SUM_WIDTH'({~addend[ADDEND_WIDTH-1], addend[ADDEND_WIDTH-2:0]}) << ADDEND_SHIFT;
  assign rows[8] = CONSTANT;

  oic_carry_save_tree #(
    .ROWS  (ROWS),
    .WIDTH (SUM_WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  assign total = sum + carry;
  assign result = total[SUM_WIDTH-1:12];
  assign tree_sum = sum;
  assign tree_carry = carry;

endmodule
