// One multiplier iteration into the decimal carry-save accumulator.
module dfu_mul_step #(
  parameter int DIGITS = 2,
  parameter int CARRY_BITS = 3,
  parameter int TOTAL_BITS = 6
) (
  input  logic [63:0]                 multiplicand,
  input  logic [4*DIGITS-1:0]         multiplier_digits,
  input  logic                        first,             // accumulator reads as zero
  input  logic [63:0]                 sum_in,
  input  logic [15*CARRY_BITS-1:0]    carry_in,          // carry of column i into column i+1
  output logic [63:0]                 sum_out,
  output logic [15*CARRY_BITS-1:0]    carry_out,
  output logic [4*DIGITS-1:0]         low_sum,
  output logic [DIGITS*CARRY_BITS-1:0] low_carry
);

  localparam int COLUMNS = 16 + DIGITS;

  // DIGIT PRODUCTS
  logic [3:0] product_high [DIGITS][16];
  logic [3:0] product_low [DIGITS][16];

  for (genvar row = 0; row < DIGITS; row++) begin : g_row
    for (genvar index = 0; index < 16; index++) begin : g_digit
      dfu_mul_digit u_digit (
        .a    (multiplicand[4*index+3:4*index]),
        .b    (multiplier_digits[4*row+3:4*row]),
        .high (product_high[row][index]),
        .low  (product_low[row][index])
      );
    end
  end

  // COLUMN SUMS
  // Column c takes its own sum digit, the carry of column c-1, the low digits of
  // a(c-row) x b(row) and the high digits of a(c-row-1) x b(row).
  logic [3:0]            column_sum [COLUMNS];
  logic [CARRY_BITS-1:0] column_carry [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic [TOTAL_BITS-1:0] total;
    logic [TOTAL_BITS-1:0] previous_sum;
    logic [TOTAL_BITS-1:0] previous_carry;
    logic [TOTAL_BITS-1:0] products [2*DIGITS];

    if (column < 16) begin : g_sum
      assign previous_sum = first ? '0 : TOTAL_BITS'(sum_in[4*column+3:4*column]);
    end else begin : g_no_sum
      assign previous_sum = '0;
    end

    if ((column >= 1) && (column <= 15)) begin : g_carry
      assign previous_carry = first ? '0 : TOTAL_BITS'(carry_in[CARRY_BITS*column-1:CARRY_BITS*(column-1)]);
    end else begin : g_no_carry
      assign previous_carry = '0;
    end

    for (genvar row = 0; row < DIGITS; row++) begin : g_term
      if ((column - row >= 0) && (column - row <= 15)) begin : g_low
        assign products[2*row] = TOTAL_BITS'(product_low[row][column-row]);
      end else begin : g_no_low
        assign products[2*row] = '0;
      end
      if ((column - row - 1 >= 0) && (column - row - 1 <= 15)) begin : g_high
        assign products[2*row+1] = TOTAL_BITS'(product_high[row][column-row-1]);
      end else begin : g_no_high
        assign products[2*row+1] = '0;
      end
    end

    always_comb begin
      total = previous_sum + previous_carry;
      for (int term = 0; term < 2 * DIGITS; term++) begin
        total = total + products[term];
      end
    end

    // Quotient and remainder by ten, as a truth table over the column's range.
    always_comb begin
      column_sum[column] = 4'd0;
      column_carry[column] = '0;
      for (int value = 0; value < (1 << TOTAL_BITS); value++) begin
        if (total == TOTAL_BITS'(value)) begin
          column_sum[column] = 4'(value % 10);
          column_carry[column] = CARRY_BITS'(value / 10);
        end
      end
    end
  end

  // SHIFT BY DIGITS COLUMNS
  // The lowest columns leave for the low half of the product.
  for (genvar column = 0; column < DIGITS; column++) begin : g_leave
    assign low_sum[4*column+3:4*column] = column_sum[column];
    assign low_carry[CARRY_BITS*column+CARRY_BITS-1:CARRY_BITS*column] = column_carry[column];
  end

  for (genvar column = 0; column < 16; column++) begin : g_stay
    assign sum_out[4*column+3:4*column] = column_sum[column+DIGITS];
  end

  // The carry out of the top column is always zero, because the accumulator stays below 10^16.
  for (genvar column = 0; column < 15; column++) begin : g_stay_carry
    assign carry_out[CARRY_BITS*column+CARRY_BITS-1:CARRY_BITS*column] = column_carry[column+DIGITS];
  end

endmodule
