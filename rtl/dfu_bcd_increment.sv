// Sixteen-digit BCD incrementer with a lookahead chain of all-nines groups.
module dfu_bcd_increment (
  input  logic [63:0] digits,
  output logic [63:0] incremented,  // zero when every digit is nine
  output logic        all_nines
);

  logic [15:0] nine;
  logic [15:0] group_nines;
  logic [15:0] unused_generate;

  for (genvar index = 0; index < 16; index++) begin : g_nine
    assign nine[index] = (digits[4*index+3:4*index] == 4'd9);
  end

  dfu_bcd_prefix #(.WIDTH(16)) u_prefix (
    .digit_generate  (16'h0),
    .digit_propagate (nine),
    .group_generate  (unused_generate),
    .group_propagate (group_nines)
  );

  logic [15:0] carry_in;

  assign carry_in = {group_nines[14:0], 1'b1};
  assign all_nines = group_nines[15];

  for (genvar index = 0; index < 16; index++) begin : g_digit
    logic [3:0] digit;

    assign digit = digits[4*index+3:4*index];
    assign incremented[4*index+3:4*index] = !carry_in[index] ? digit : (nine[index] ? 4'd0 : digit + 4'd1);
  end

endmodule
