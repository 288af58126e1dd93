// S7 logic: overflow, fold-down, DPD encode, special results, flags and condition code.
module dfu_dp_encode (
  input  logic [3:0]  op,
  input  logic [2:0]  rmode,
  input  logic [63:0] coefficient,       // raw word for LOAD and CONFIG
  input  logic [11:0] exponent,
  input  logic        sign,
  input  logic        fold,
  input  logic [3:0]  fold_amount,
  input  logic        result_zero,
  input  logic        inexact,
  input  logic        underflow,
  input  logic        special,
  input  logic        special_nan,
  input  logic        special_default_nan,
  input  logic        special_inf,
  input  logic        special_sign,
  input  logic        invalid,
  input  logic [1:0]  compare_code,
  output logic [63:0] result,
  output logic [1:0]  cc,
  output logic [3:0]  flags             // invalid, overflow, underflow, inexact
);

  import dfu_pkg::*;

  logic arithmetic;
  logic finite;

  assign arithmetic = (op == OP_ADD) | (op == OP_SUB) | (op == OP_MUL);
  assign finite = arithmetic & !special;

  // OVERFLOW
  logic exponent_over;
  logic overflow;
  logic overflow_to_infinity;

  assign exponent_over = (exponent[11:10] != 2'b00) | (exponent[9:8] == 2'b11);
  assign overflow = finite & !fold & exponent_over;

  always_comb begin
    case (rmode)
      RM_UP:   overflow_to_infinity = !sign;
      RM_DOWN: overflow_to_infinity = sign;
      RM_ZERO: overflow_to_infinity = 1'b0;
      default: overflow_to_infinity = 1'b1;
    endcase
  end

  // FOLD-DOWN
  logic [63:0] fold_shift_1;
  logic [63:0] fold_shift_2;
  logic [63:0] fold_shift_4;
  logic [63:0] folded;
  logic [3:0]  shift;
  logic [9:0]  encoded_exponent;

  assign shift = fold ? fold_amount : 4'd0;
  assign fold_shift_1 = shift[0] ? {coefficient[59:0], 4'h0} : coefficient;
  assign fold_shift_2 = shift[1] ? {fold_shift_1[55:0], 8'h0} : fold_shift_1;
  assign fold_shift_4 = shift[2] ? {fold_shift_2[47:0], 16'h0} : fold_shift_2;
  assign folded = shift[3] ? {fold_shift_4[31:0], 32'h0} : fold_shift_4;
  assign encoded_exponent = fold ? 10'd767 : exponent[9:0];

  // DPD ENCODE
  logic [49:0] trailing;
  logic [3:0]  leading_digit;
  logic [4:0]  combination;

  for (genvar index = 0; index < 5; index++) begin : g_declet
    dfu_dpd_declet_encode u_encode (
      .digits (folded[12*index+11:12*index]),
      .declet (trailing[10*index+9:10*index])
    );
  end

  assign leading_digit = folded[63:60];
  assign combination = leading_digit[3] ? {2'b11, encoded_exponent[9:8], leading_digit[0]} : {encoded_exponent[9:8], leading_digit[2:0]};

  // RESULT
  localparam logic [62:0] LARGEST_FINITE = 63'h77FC_FF3F_CFF3_FCFF;
  localparam logic [62:0] INFINITY = {5'b11110, 58'h0};
  localparam logic [63:0] DEFAULT_NAN = {6'b011111, 58'h0};

  always_comb begin
    if ((op == OP_LOAD) | (op == OP_CONFIG)) begin
      result = coefficient;
    end else if (!arithmetic) begin
      result = 64'h0;
    end else if (special_nan) begin
      result = {special_sign, 6'b111110, 7'h00, trailing};
    end else if (special_default_nan) begin
      result = DEFAULT_NAN;
    end else if (special_inf) begin
      result = {special_sign, INFINITY};
    end else if (overflow) begin
      result = {sign, overflow_to_infinity ? INFINITY : LARGEST_FINITE};
    end else begin
      result = {sign, combination, encoded_exponent[7:0], trailing};
    end
  end

  // CONDITION CODE
  always_comb begin
    if (op == OP_CMP) begin
      cc = compare_code;
    end else if (!arithmetic) begin
      cc = 2'd0;
    end else if (special_nan | special_default_nan) begin
      cc = 2'd3;
    end else if (special_inf) begin
      cc = special_sign ? 2'd1 : 2'd2;
    end else if (result_zero & !overflow) begin
      cc = 2'd0;
    end else begin
      cc = sign ? 2'd1 : 2'd2;
    end
  end

  // FLAGS
  assign flags[FLAG_INVALID] = (arithmetic | (op == OP_CMP)) & invalid;
  assign flags[FLAG_OVERFLOW] = overflow;
  assign flags[FLAG_UNDERFLOW] = finite & underflow & !overflow;
  assign flags[FLAG_INEXACT] = finite & (inexact | overflow);

endmodule
