// S3 logic: operand decode, special classes, leading zeros and operand order.
module dfu_dp_decode (
  input  logic [3:0]  op,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] x_coefficient,  // larger-exponent operand, multiplicand, or raw word
  output logic [63:0] y_coefficient,
  output logic [9:0]  x_exponent,
  output logic [9:0]  y_exponent,
  output logic [9:0]  exponent_difference,
  output logic [4:0]  x_leading_zeros,
  output logic [4:0]  y_leading_zeros,
  output logic        x_zero,
  output logic        x_sign,         // product sign for a multiply
  output logic        y_sign,         // after the negation of SUB and CMP
  output logic        effective_sub,
  output logic        product_zero,
  output logic        special,        // result fixed here: NaN, infinity or ordered-by-class compare
  output logic        special_nan,
  output logic        special_default_nan,
  output logic        special_inf,
  output logic        special_sign,
  output logic        invalid,
  output logic [1:0]  compare_code
);

  import dfu_pkg::*;

  logic is_add_sub;
  logic is_mul;
  logic is_cmp;
  logic is_raw;

  assign is_add_sub = (op == OP_ADD) | (op == OP_SUB);
  assign is_mul = (op == OP_MUL);
  assign is_cmp = (op == OP_CMP);
  assign is_raw = (op == OP_LOAD) | (op == OP_CONFIG);

  // OPERANDS
  logic        a_sign;
  logic        b_sign;
  logic [9:0]  a_exponent;
  logic [9:0]  b_exponent;
  logic [63:0] a_coefficient;
  logic [63:0] b_coefficient;
  logic        a_nan;
  logic        b_nan;
  logic        a_snan;
  logic        b_snan;
  logic        a_inf;
  logic        b_inf;
  logic [4:0]  a_leading_zeros;
  logic [4:0]  b_leading_zeros;
  logic [15:0] a_nonzero;
  logic [15:0] b_nonzero;

  dfu_dpd_unpack u_unpack_a (
    .word        (a),
    .sign        (a_sign),
    .exponent    (a_exponent),
    .coefficient (a_coefficient),
    .is_nan      (a_nan),
    .is_snan     (a_snan),
    .is_inf      (a_inf)
  );

  dfu_dpd_unpack u_unpack_b (
    .word        (b),
    .sign        (b_sign),
    .exponent    (b_exponent),
    .coefficient (b_coefficient),
    .is_nan      (b_nan),
    .is_snan     (b_snan),
    .is_inf      (b_inf)
  );

  dfu_bcd_lzc u_lzc_a (
    .digits  (a_coefficient),
    .count   (a_leading_zeros),
    .nonzero (a_nonzero)
  );

  dfu_bcd_lzc u_lzc_b (
    .digits  (b_coefficient),
    .count   (b_leading_zeros),
    .nonzero (b_nonzero)
  );

  logic a_zero;
  logic b_zero;
  logic b_sign_effective;

  assign a_zero = a_leading_zeros[4] & !a_nan & !a_inf;
  assign b_zero = b_leading_zeros[4] & !b_nan & !b_inf;
  assign b_sign_effective = b_sign ^ ((op == OP_SUB) | is_cmp);
  assign effective_sub = (a_sign ^ b_sign_effective) & (is_add_sub | is_cmp) & !special;
  assign product_zero = a_zero | b_zero;

  // SPECIAL CLASSES
  logic any_nan;
  logic nan_from_b;
  logic infinite_conflict;
  logic zero_times_infinity;

  assign any_nan = a_nan | b_nan;
  assign nan_from_b = !a_snan & (b_snan | !a_nan);
  assign infinite_conflict = a_inf & b_inf & (a_sign ^ b_sign_effective);
  assign zero_times_infinity = (a_inf & b_zero) | (a_zero & b_inf);

  always_comb begin
    special_nan = 1'b0;
    special_default_nan = 1'b0;
    special_inf = 1'b0;
    special_sign = 1'b0;
    invalid = 1'b0;
    if (is_add_sub | is_mul) begin
      if (any_nan) begin
        special_nan = 1'b1;
        special_sign = nan_from_b ? b_sign : a_sign;
        invalid = a_snan | b_snan;
      end else if (is_add_sub & infinite_conflict) begin
        special_default_nan = 1'b1;
        invalid = 1'b1;
      end else if (is_mul & zero_times_infinity) begin
        special_default_nan = 1'b1;
        invalid = 1'b1;
      end else if (a_inf | b_inf) begin
        special_inf = 1'b1;
        if (is_mul) begin
          special_sign = a_sign ^ b_sign;
        end else begin
          special_sign = a_inf ? a_sign : b_sign_effective;
        end
      end
    end else if (is_cmp) begin
      invalid = a_snan | b_snan;
    end
  end

  // Infinities and NaNs order by class alone.
  always_comb begin
    if (any_nan) begin
      compare_code = 2'd3;
    end else if (a_inf & b_inf & !(a_sign ^ b_sign)) begin
      compare_code = 2'd0;
    end else if (a_inf) begin
      compare_code = a_sign ? 2'd1 : 2'd2;
    end else begin
      compare_code = b_sign ? 2'd2 : 2'd1;
    end
  end

  assign special = (is_cmp & (any_nan | a_inf | b_inf)) | special_nan | special_default_nan | special_inf;

  // OPERAND ORDER
  logic [10:0] a_minus_b;
  logic [10:0] b_minus_a;
  logic        swap;

  assign a_minus_b = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_minus_a = {1'b0, b_exponent} - {1'b0, a_exponent};

  always_comb begin
    if (special_nan) begin
      swap = nan_from_b;
    end else if (is_mul | is_raw) begin
      swap = 1'b0;
    end else begin
      swap = a_minus_b[10];
    end
  end

  assign exponent_difference = swap ? b_minus_a[9:0] : a_minus_b[9:0];
  assign x_exponent = swap ? b_exponent : a_exponent;
  assign y_exponent = swap ? a_exponent : b_exponent;
  assign x_leading_zeros = swap ? b_leading_zeros : a_leading_zeros;
  assign y_leading_zeros = swap ? a_leading_zeros : b_leading_zeros;
  assign x_zero = swap ? b_zero : a_zero;

  always_comb begin
    if (is_mul) begin
      x_sign = a_sign ^ b_sign;
    end else begin
      x_sign = swap ? b_sign_effective : a_sign;
    end
  end

  assign y_sign = swap ? a_sign : b_sign_effective;

  // COEFFICIENTS
  // LOAD and CONFIG carry the memory operand raw in the X coefficient.
  always_comb begin
    if (op == OP_LOAD) begin
      x_coefficient = b;
    end else if (op == OP_CONFIG) begin
      x_coefficient = {20'h0, b[43:0]};
    end else if (swap) begin
      x_coefficient = b_coefficient;
    end else begin
      x_coefficient = a_coefficient;
    end
  end

  // A special result keeps X unchanged through the adder, or times one through the multiplier.
  always_comb begin
    if (special) begin
      y_coefficient = {60'h0, 3'b000, is_mul};
    end else if (swap) begin
      y_coefficient = a_coefficient;
    end else begin
      y_coefficient = b_coefficient;
    end
  end

endmodule
