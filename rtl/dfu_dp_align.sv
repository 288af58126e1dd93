// S4 logic: X shifted left into its leading zeros, Y shifted right with guard, round and sticky.
module dfu_dp_align (
  input  logic [63:0] x_coefficient,
  input  logic [63:0] y_coefficient,
  input  logic [9:0]  x_exponent,
  input  logic [9:0]  y_exponent,
  input  logic [9:0]  exponent_difference,
  input  logic [4:0]  x_leading_zeros,
  input  logic        x_zero,
  input  logic        effective_sub,
  input  logic        hold,               // special or raw: pass X through unshifted
  output logic [63:0] x_aligned,
  output logic [71:0] y_aligned,          // nines' complement for a subtraction, guard in 7:4, round in 3:0
  output logic        sticky,
  output logic [11:0] exponent,           // of the units digit of x_aligned
  output logic        may_normalize_left
);

  // SHIFT AMOUNTS
  logic       difference_large;
  logic [6:0] remaining;
  logic       beyond_leading_zeros;
  logic [3:0] left_amount;
  logic [4:0] right_amount;

  assign difference_large = |exponent_difference[9:6];
  assign remaining = {1'b0, exponent_difference[5:0]} - {2'b00, x_leading_zeros};
  assign beyond_leading_zeros = difference_large | (!remaining[6] & (remaining != 7'd0));

  always_comb begin
    if (hold | x_zero) begin
      left_amount = 4'd0;
    end else if (beyond_leading_zeros) begin
      left_amount = x_leading_zeros[3:0];
    end else begin
      left_amount = exponent_difference[3:0];
    end
  end

  always_comb begin
    if (hold | x_zero | !beyond_leading_zeros) begin
      right_amount = 5'd0;
    end else if (difference_large | (remaining >= 7'd18)) begin
      right_amount = 5'd18;
    end else begin
      right_amount = remaining[4:0];
    end
  end

  assign may_normalize_left = effective_sub & (right_amount != 5'd0);

  // RESULT EXPONENT
  always_comb begin
    if (x_zero & !hold) begin
      exponent = {2'b00, y_exponent};
    end else begin
      exponent = {2'b00, x_exponent} - {8'h00, left_amount};
    end
  end

  // LEFT SHIFT OF X
  logic [63:0] x_shift_1;
  logic [63:0] x_shift_2;
  logic [63:0] x_shift_4;

  assign x_shift_1 = left_amount[0] ? {x_coefficient[59:0], 4'h0} : x_coefficient;
  assign x_shift_2 = left_amount[1] ? {x_shift_1[55:0], 8'h0} : x_shift_1;
  assign x_shift_4 = left_amount[2] ? {x_shift_2[47:0], 16'h0} : x_shift_2;
  assign x_aligned = left_amount[3] ? {x_shift_4[31:0], 32'h0} : x_shift_4;

  // RIGHT SHIFT OF Y
  logic [71:0] y_window;
  logic [71:0] y_shift_1;
  logic [71:0] y_shift_2;
  logic [71:0] y_shift_4;
  logic [71:0] y_shift_8;
  logic [71:0] y_shifted;

  assign y_window = {y_coefficient, 8'h00};
  assign y_shift_1 = right_amount[0] ? {4'h0, y_window[71:4]} : y_window;
  assign y_shift_2 = right_amount[1] ? {8'h0, y_shift_1[71:8]} : y_shift_1;
  assign y_shift_4 = right_amount[2] ? {16'h0, y_shift_2[71:16]} : y_shift_2;
  assign y_shift_8 = right_amount[3] ? {32'h0, y_shift_4[71:32]} : y_shift_4;
  assign y_shifted = right_amount[4] ? {64'h0, y_shift_8[71:64]} : y_shift_8;

  // STICKY
  // Digit i of Y falls below the round digit when i < right_amount - 2.
  logic [15:0] y_nonzero;
  logic [16:0] below_nonzero;

  for (genvar index = 0; index < 16; index++) begin : g_nonzero
    assign y_nonzero[index] = |y_coefficient[4*index+3:4*index];
  end

  assign below_nonzero[0] = 1'b0;

  for (genvar index = 1; index <= 16; index++) begin : g_below
    assign below_nonzero[index] = |y_nonzero[index-1:0];
  end

  always_comb begin
    if (right_amount < 5'd3) begin
      sticky = 1'b0;
    end else begin
      sticky = below_nonzero[5'(right_amount - 5'd2)];
    end
  end

  // NINES' COMPLEMENT FOR SUBTRACTION
  for (genvar index = 0; index < 18; index++) begin : g_complement
    logic [3:0] digit;

    assign digit = y_shifted[4*index+3:4*index];
    assign y_aligned[4*index+3:4*index] = effective_sub ? {!(digit[3] | digit[2] | digit[1]), digit[2] ^ digit[1], digit[1], !digit[0]} : digit;
  end

endmodule
