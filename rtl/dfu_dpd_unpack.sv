// Sign, biased exponent, BCD coefficient and class of a decimal64 word.
module dfu_dpd_unpack (
  input  logic [63:0] word,
  output logic        sign,
  output logic [9:0]  exponent,
  output logic [63:0] coefficient,  // NaN payload for a NaN, zero for an infinity
  output logic        is_nan,
  output logic        is_snan,
  output logic        is_inf
);

  logic [4:0] combination;
  logic       large_digit;
  logic [3:0] leading_digit;
  logic       special;

  assign sign = word[63];
  assign combination = word[62:58];
  assign large_digit = (combination[4:3] == 2'b11);
  assign special = (combination[4:1] == 4'b1111);
  assign is_inf = special & !combination[0];
  assign is_nan = special & combination[0];
  assign is_snan = is_nan & word[57];

  // COMBINATION FIELD
  always_comb begin
    if (large_digit) begin
      exponent = {combination[2:1], word[57:50]};
      leading_digit = {3'b100, combination[0]};
    end else begin
      exponent = {combination[4:3], word[57:50]};
      leading_digit = {1'b0, combination[2:0]};
    end
  end

  // TRAILING DECLETS
  logic [59:0] trailing;

  for (genvar index = 0; index < 5; index++) begin : g_declet
    dfu_dpd_declet_decode u_decode (
      .declet (word[10*index+9:10*index]),
      .digits (trailing[12*index+11:12*index])
    );
  end

  // An infinity ignores its trailing field, and a NaN keeps only the payload.
  always_comb begin
    if (is_inf) begin
      coefficient = '0;
    end else if (is_nan) begin
      coefficient = {4'h0, trailing};
    end else begin
      coefficient = {leading_digit, trailing};
    end
  end

endmodule
