// S6 logic: one-digit normalization, round decision, increment and exponent adjust.
module dfu_dp_round (
  input  logic [71:0] digits,              // units digit in 11:8, guard in 7:4, round in 3:0
  input  logic        carry,
  input  logic        sticky,
  input  logic        may_normalize_left,
  input  logic [11:0] exponent,
  input  logic        sign,
  input  logic [2:0]  rmode,
  input  logic        effective_sub,
  input  logic        tiny,
  output logic [63:0] coefficient,
  output logic [11:0] rounded_exponent,
  output logic        rounded_sign,
  output logic        inexact,
  output logic        underflow,
  output logic        exact_zero,          // the unrounded result is exactly zero
  output logic        result_zero,
  output logic [3:0]  fold_amount          // exponent minus 767, for a fold-down in S7
);

  import dfu_pkg::*;

  // NORMALIZATION
  // A subtraction that lost its top digit brings the guard digit back in.
  logic        shift_right;
  logic        shift_left;
  logic [63:0] normalized;
  logic [3:0]  round_digit;
  logic        sticky_below;

  assign shift_right = carry;
  assign shift_left = !carry & may_normalize_left & (digits[71:68] == 4'h0);

  always_comb begin
    if (shift_right) begin
      normalized = {4'h1, digits[71:12]};
      round_digit = digits[11:8];
      sticky_below = sticky | (|digits[7:0]);
    end else if (shift_left) begin
      normalized = digits[67:4];
      round_digit = digits[3:0];
      sticky_below = sticky;
    end else begin
      normalized = digits[71:8];
      round_digit = digits[7:4];
      sticky_below = sticky | (|digits[3:0]);
    end
  end

  // ROUND DECISION
  logic round_up;
  logic half;
  logic above_half;

  assign inexact = (round_digit != 4'h0) | sticky_below;
  assign half = (round_digit == 4'd5);
  assign above_half = (round_digit > 4'd5);

  always_comb begin
    case (rmode)
      RM_TIES_AWAY: round_up = above_half | half;
      RM_UP:        round_up = !sign & inexact;
      RM_DOWN:      round_up = sign & inexact;
      RM_ZERO:      round_up = 1'b0;
      default:      round_up = above_half | (half & (sticky_below | normalized[0]));
    endcase
  end

  // INCREMENT
  logic [63:0] incremented;
  logic        all_nines;
  logic        exponent_bump;

  dfu_bcd_increment u_increment (
    .digits      (normalized),
    .incremented (incremented),
    .all_nines   (all_nines)
  );

  always_comb begin
    if (!round_up) begin
      coefficient = normalized;
    end else if (all_nines) begin
      coefficient = {4'h1, 60'h0};
    end else begin
      coefficient = incremented;
    end
  end

  assign exponent_bump = round_up & all_nines;

  // EXPONENT ADJUST
  logic [11:0] exponent_minus_one;
  logic [11:0] exponent_plus_one;
  logic [11:0] exponent_plus_two;

  assign exponent_minus_one = exponent - 12'd1;
  assign exponent_plus_one = exponent + 12'd1;
  assign exponent_plus_two = exponent + 12'd2;

  always_comb begin
    if (shift_right) begin
      rounded_exponent = exponent_bump ? exponent_plus_two : exponent_plus_one;
    end else if (shift_left) begin
      rounded_exponent = exponent_bump ? exponent : exponent_minus_one;
    end else begin
      rounded_exponent = exponent_bump ? exponent_plus_one : exponent;
    end
  end

  // A fold-down only follows an exact product with the exponent between 768 and 782.
  assign fold_amount = exponent_plus_one[3:0];

  // ZERO AND SIGN
  assign exact_zero = !carry & !sticky & (digits == 72'h0);
  assign result_zero = (normalized == 64'h0) & !round_up;
  assign rounded_sign = (effective_sub & exact_zero) ? (rmode == RM_DOWN) : sign;
  assign underflow = tiny & inexact;

endmodule
