// P2 logic: the product shifted right to 16 digits with guard, round and sticky.
module dfu_mul_window (
  input  logic [127:0] product,
  input  logic [5:0]   shift,        // 0 to 34 digits
  input  logic [5:0]   top_index,    // anticipated digit count, 1 to 32
  output logic [71:0]  digits,       // units digit in 11:8, guard in 7:4, round in 3:0
  output logic         sticky,
  output logic         top_zero      // the product has one digit fewer than anticipated
);

  // RIGHT SHIFT
  logic [135:0] shift_0;
  logic [135:0] shift_1;
  logic [135:0] shift_2;
  logic [135:0] shift_4;
  logic [135:0] shift_8;
  logic [135:0] shift_16;
  logic [135:0] shift_32;

  assign shift_0 = {product, 8'h00};
  assign shift_1 = shift[0] ? {4'h0, shift_0[135:4]} : shift_0;
  assign shift_2 = shift[1] ? {8'h0, shift_1[135:8]} : shift_1;
  assign shift_4 = shift[2] ? {16'h0, shift_2[135:16]} : shift_2;
  assign shift_8 = shift[3] ? {32'h0, shift_4[135:32]} : shift_4;
  assign shift_16 = shift[4] ? {64'h0, shift_8[135:64]} : shift_8;
  assign shift_32 = shift[5] ? {128'h0, shift_16[135:128]} : shift_16;
  assign digits = shift_32[71:0];

  // STICKY
  // Product digit i falls below the round digit when i < shift - 2.
  logic [31:0] nonzero;
  logic [32:0] below_nonzero;

  for (genvar index = 0; index < 32; index++) begin : g_nonzero
    assign nonzero[index] = |product[4*index+3:4*index];
  end

  assign below_nonzero[0] = 1'b0;

  for (genvar index = 1; index <= 32; index++) begin : g_below
    assign below_nonzero[index] = |nonzero[index-1:0];
  end

  always_comb begin
    if (shift < 6'd3) begin
      sticky = 1'b0;
    end else if (shift >= 6'd34) begin
      sticky = below_nonzero[32];
    end else begin
      sticky = below_nonzero[6'(shift - 6'd2)];
    end
  end

  // DIGIT COUNT CHECK
  always_comb begin
    top_zero = 1'b1;
    for (int index = 1; index <= 32; index++) begin
      if (top_index == 6'(index)) begin
        top_zero = !nonzero[index-1];
      end
    end
  end

endmodule
