// P1 logic: the carry-save product resolved into 32 BCD digits.
module dfu_mul_resolve #(
  parameter int CARRY_BITS = 3
) (
  input  logic [63:0]               low_sum,
  input  logic [16*CARRY_BITS-1:0]  low_carry,
  input  logic [63:0]               high_sum,
  input  logic [15*CARRY_BITS-1:0]  high_carry,
  output logic [127:0]              product
);

  logic [127:0]             column_sum;
  logic [31*CARRY_BITS-1:0] column_carry;

  assign column_sum = {high_sum, low_sum};
  assign column_carry = {high_carry, low_carry};

  // CARRY DIGITS TO CARRY BITS
  // Each column adds the carry of the one below and keeps a carry bit of its own.
  logic [127:0] partial;
  logic [31:0]  partial_carry;

  for (genvar column = 0; column < 32; column++) begin : g_partial
    logic [4:0] total;

    if (column == 0) begin : g_bottom
      assign total = {1'b0, column_sum[3:0]};
    end else begin : g_upper
      assign total = {1'b0, column_sum[4*column+3:4*column]} + 5'(column_carry[CARRY_BITS*column-1:CARRY_BITS*(column-1)]);
    end

    assign partial_carry[column] = (total >= 5'd10);
    assign partial[4*column+3:4*column] = (total >= 5'd10) ? 4'(total - 5'd10) : total[3:0];
  end

  // FINAL CARRY PROPAGATION
  logic [31:0]  incoming;
  logic [31:0]  digit_generate;
  logic [31:0]  digit_propagate;
  logic [127:0] digit_plain;
  logic [127:0] digit_plus;

  assign incoming = {partial_carry[30:0], 1'b0};

  for (genvar column = 0; column < 32; column++) begin : g_digit
    logic [3:0] digit;

    assign digit = partial[4*column+3:4*column];
    assign digit_generate[column] = (digit == 4'd9) & incoming[column];
    assign digit_propagate[column] = ((digit == 4'd9) & !incoming[column]) | ((digit == 4'd8) & incoming[column]);
    assign digit_plain[4*column+3:4*column] = !incoming[column] ? digit : ((digit == 4'd9) ? 4'd0 : digit + 4'd1);
    assign digit_plus[4*column+3:4*column] = incoming[column] ? ((digit >= 4'd8) ? 4'(digit - 4'd8) : digit + 4'd2) : ((digit == 4'd9) ? 4'd0 : digit + 4'd1);
  end

  logic [31:0] group_generate;
  logic [31:0] group_propagate;

  dfu_bcd_prefix #(.WIDTH(32)) u_prefix (
    .digit_generate  (digit_generate),
    .digit_propagate (digit_propagate),
    .group_generate  (group_generate),
    .group_propagate (group_propagate)
  );

  logic [31:0] carry_in;

  assign carry_in = {group_generate[30:0], 1'b0};

  for (genvar column = 0; column < 32; column++) begin : g_select
    assign product[4*column+3:4*column] = carry_in[column] ? digit_plus[4*column+3:4*column] : digit_plain[4*column+3:4*column];
  end

endmodule
