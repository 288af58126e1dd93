// Two-digit BCD product of two BCD digits, as a truth table.
module dfu_mul_digit (
  input  logic [3:0] a,
  input  logic [3:0] b,
  output logic [3:0] high,
  output logic [3:0] low
);

  always_comb begin
    high = 4'd0;
    low = 4'd0;
    for (int left = 0; left < 10; left++) begin
      for (int right = 0; right < 10; right++) begin
        if ((a == 4'(left)) && (b == 4'(right))) begin
          high = 4'((left * right) / 10);
          low = 4'((left * right) % 10);
        end
      end
    end
  end

endmodule
