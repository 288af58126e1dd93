// Product exponent, shift and digit-count anticipation from the operands' exponents and leading zeros.
module dfu_mul_plan (
  input  logic [9:0]  x_exponent,
  input  logic [9:0]  y_exponent,
  input  logic [4:0]  x_leading_zeros,
  input  logic [4:0]  y_leading_zeros,
  input  logic        special,
  input  logic        product_zero,
  output logic [5:0]  shift,            // right shift of the 32-digit product, 0 to 34
  output logic [11:0] exponent,         // of the units digit after the shift
  output logic [5:0]  top_index,        // anticipated digit count
  output logic        may_normalize_left,
  output logic        tiny_full,        // tiny if the product has top_index digits
  output logic        tiny_short,       // tiny if it has one digit fewer
  output logic        fold_full,
  output logic        fold_short
);

  // The product of an a-digit and a b-digit coefficient has a+b or a+b-1 digits.
  // Biased exponents: Etiny is 0, the largest exponent 767 and Emax 384 + 398.
  logic signed [12:0] digit_count;
  logic signed [12:0] product_exponent;
  logic signed [12:0] digit_shift;
  logic signed [12:0] subnormal_shift;
  logic signed [12:0] largest_shift;
  logic signed [12:0] exponent_sum;

  assign digit_count = 13'sd32 - 13'($unsigned(x_leading_zeros)) - 13'($unsigned(y_leading_zeros));
  assign product_exponent = 13'($unsigned(x_exponent)) + 13'($unsigned(y_exponent)) - 13'sd398;
  assign digit_shift = digit_count - 13'sd16;
  assign subnormal_shift = -product_exponent;
  assign exponent_sum = product_exponent + digit_count;

  always_comb begin
    largest_shift = 13'sd0;
    if (digit_shift > largest_shift) begin
      largest_shift = digit_shift;
    end
    if (subnormal_shift > largest_shift) begin
      largest_shift = subnormal_shift;
    end
  end

  always_comb begin
    if (special) begin
      shift = 6'd0;
    end else if (largest_shift > 13'sd34) begin
      shift = 6'd34;
    end else begin
      shift = largest_shift[5:0];
    end
  end

  assign exponent = 12'(product_exponent + largest_shift);
  assign top_index = digit_count[5:0];
  assign may_normalize_left = !special & !product_zero & (digit_shift > 13'sd0) & (digit_shift > subnormal_shift);

  // TINY AND FOLD-DOWN
  logic exponent_over;

  assign exponent_over = (product_exponent > 13'sd767);
  assign tiny_full = !special & !product_zero & (exponent_sum <= 13'sd15);
  assign tiny_short = !special & !product_zero & (exponent_sum <= 13'sd16);
  assign fold_full = !special & exponent_over & (product_zero | (exponent_sum <= 13'sd783));
  assign fold_short = !special & exponent_over & (product_zero | (exponent_sum <= 13'sd784));

endmodule
