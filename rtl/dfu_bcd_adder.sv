// Compound BCD adder: the sum and the sum plus one, with digit carry lookahead.
module dfu_bcd_adder #(
  parameter int DIGITS = 18
) (
  input  logic [4*DIGITS-1:0] x,
  input  logic [4*DIGITS-1:0] y,
  output logic [4*DIGITS-1:0] sum,
  output logic [4*DIGITS-1:0] sum_plus_one,
  output logic                carry,
  output logic                carry_plus_one
);

  // DIGIT SUMS
  logic [DIGITS-1:0]   digit_generate;
  logic [DIGITS-1:0]   digit_propagate;
  logic [4*DIGITS-1:0] digit_plain;
  logic [4*DIGITS-1:0] digit_plus;

  for (genvar index = 0; index < DIGITS; index++) begin : g_digit
    logic [4:0] total;
    logic [4:0] total_plus;

    assign total = {1'b0, x[4*index+3:4*index]} + {1'b0, y[4*index+3:4*index]};
    assign total_plus = total + 5'd1;
    assign digit_generate[index] = (total >= 5'd10);
    assign digit_propagate[index] = (total == 5'd9);
    assign digit_plain[4*index+3:4*index] = (total >= 5'd10) ? 4'(total - 5'd10) : total[3:0];
    assign digit_plus[4*index+3:4*index] = (total_plus >= 5'd10) ? 4'(total_plus - 5'd10) : total_plus[3:0];
  end

  // CARRIES
  logic [DIGITS-1:0] group_generate;
  logic [DIGITS-1:0] group_propagate;

  dfu_bcd_prefix #(.WIDTH(DIGITS)) u_prefix (
    .digit_generate  (digit_generate),
    .digit_propagate (digit_propagate),
    .group_generate  (group_generate),
    .group_propagate (group_propagate)
  );

  logic [DIGITS-1:0] carry_in;
  logic [DIGITS-1:0] carry_in_plus;

  assign carry_in = {group_generate[DIGITS-2:0], 1'b0};
  assign carry_in_plus = {group_generate[DIGITS-2:0] | group_propagate[DIGITS-2:0], 1'b1};
  assign carry = group_generate[DIGITS-1];
  assign carry_plus_one = group_generate[DIGITS-1] | group_propagate[DIGITS-1];

  // SELECTION
  for (genvar index = 0; index < DIGITS; index++) begin : g_select
    assign sum[4*index+3:4*index] = carry_in[index] ? digit_plus[4*index+3:4*index] : digit_plain[4*index+3:4*index];
    assign sum_plus_one[4*index+3:4*index] = carry_in_plus[index] ? digit_plus[4*index+3:4*index] : digit_plain[4*index+3:4*index];
  end

endmodule
