// S5 logic: 18-digit BCD add or subtract of the aligned coefficients, and the result sign.
module dfu_dp_add (
  input  logic [63:0] x_aligned,
  input  logic [71:0] y_aligned,
  input  logic        sticky,
  input  logic        effective_sub,
  input  logic        raw,
  input  logic        x_sign,
  input  logic        y_sign,
  output logic [71:0] digits,        // units digit in 11:8, guard in 7:4, round in 3:0
  output logic        carry,         // the sum reached 17 integer digits
  output logic        sign
);

  logic [71:0] x_digits;
  logic [71:0] sum;
  logic [71:0] sum_plus_one;
  logic        carry_plain;
  logic        carry_plus_one;

  assign x_digits = {x_aligned, 8'h00};

  dfu_bcd_adder #(.DIGITS(18)) u_adder (
    .x              (x_digits),
    .y              (y_aligned),
    .sum            (sum),
    .sum_plus_one   (sum_plus_one),
    .carry          (carry_plain),
    .carry_plus_one (carry_plus_one)
  );

  // Y larger than X: the magnitude is the nines' complement of X + ~Y.
  logic [71:0] sum_complement;

  for (genvar index = 0; index < 18; index++) begin : g_complement
    logic [3:0] digit;

    assign digit = sum[4*index+3:4*index];
    assign sum_complement[4*index+3:4*index] = {!(digit[3] | digit[2] | digit[1]), digit[2] ^ digit[1], digit[1], !digit[0]};
  end

  // RESULT SELECTION
  // With sticky set, X exceeds Y and X + ~Y is X - Y less one unit in the sticky position.
  always_comb begin
    carry = 1'b0;
    sign = x_sign;
    if (raw) begin
      digits = x_digits;
    end else if (!effective_sub) begin
      digits = sum;
      carry = carry_plain;
    end else if (sticky) begin
      digits = sum;
    end else if (carry_plus_one) begin
      digits = sum_plus_one;
    end else begin
      digits = sum_complement;
      sign = y_sign;
    end
  end

endmodule
