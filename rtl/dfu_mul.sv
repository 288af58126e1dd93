// Iterative decimal multiplier retiring DIGITS multiplier digits a cycle into a carry-save accumulator.
module dfu_mul #(
  parameter  int DIGITS = 2,
  localparam int CARRY_BITS = (DIGITS == 1) ? 2 : ((DIGITS == 2) ? 3 : 4)
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          flush,
  input  logic                          start,          // load the operands at the end of this cycle
  input  logic [63:0]                   multiplicand,
  input  logic [63:0]                   multiplier,
  output logic                          busy,           // an iteration runs in this cycle
  output logic                          last,           // the last iteration runs in this cycle
  output logic [63:0]                   high_sum,       // product columns 16 to 31
  output logic [15*CARRY_BITS-1:0]      high_carry,
  output logic [63:0]                   low_sum,        // product columns 0 to 15
  output logic [16*CARRY_BITS-1:0]      low_carry
);

  localparam int ITERATIONS = 16 / DIGITS;
  localparam int TOTAL_BITS = (DIGITS == 1) ? 5 : ((DIGITS == 2) ? 6 : 7);

  // SEQUENCING
  logic [3:0] iteration;

  assign last = busy & (iteration == 4'(ITERATIONS - 1));

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      busy <= 1'b0;
      iteration <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      iteration <= 4'd0;
    end else if (last) begin
      busy <= 1'b0;
      iteration <= 4'd0;
    end else if (busy) begin
      iteration <= iteration + 4'd1;
    end
  end

  // OPERAND REGISTERS
  logic        operand_clock;
  logic        multiplier_clock;
  logic [63:0] multiplicand_q;
  logic [63:0] multiplier_q;

  dfu_clock_gate u_gate_operand (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (operand_clock)
  );

  dfu_clock_gate u_gate_multiplier (
    .clk     (clk),
    .en      (start | busy),
    .test_en (scan_en),
    .gclk    (multiplier_clock)
  );

  always_ff @(posedge operand_clock) begin
    multiplicand_q <= multiplicand;
  end

  always_ff @(posedge multiplier_clock) begin
    if (start) begin
      multiplier_q <= multiplier;
    end else begin
      multiplier_q <= {(4 * DIGITS)'(0), multiplier_q[63:4*DIGITS]};
    end
  end

  // ITERATION
  logic [63:0]                  step_sum;
  logic [15*CARRY_BITS-1:0]     step_carry;
  logic [4*DIGITS-1:0]          step_low_sum;
  logic [DIGITS*CARRY_BITS-1:0] step_low_carry;

  dfu_mul_step #(
    .DIGITS     (DIGITS),
    .CARRY_BITS (CARRY_BITS),
    .TOTAL_BITS (TOTAL_BITS)
  ) u_step (
    .multiplicand      (multiplicand_q),
    .multiplier_digits (multiplier_q[4*DIGITS-1:0]),
    .first             (iteration == 4'd0),
    .sum_in            (high_sum),
    .carry_in          (high_carry),
    .sum_out           (step_sum),
    .carry_out         (step_carry),
    .low_sum           (step_low_sum),
    .low_carry         (step_low_carry)
  );

  // ACCUMULATOR
  // It holds the finished product from the last iteration until the next
  // multiply's first iteration, so P1 reads it in the cycle after the last.
  logic accumulator_clock;

  dfu_clock_gate u_gate_accumulator (
    .clk     (clk),
    .en      (busy),
    .test_en (scan_en),
    .gclk    (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    high_sum <= step_sum;
    high_carry <= step_carry;
    low_sum <= {step_low_sum, low_sum[63:4*DIGITS]};
    low_carry <= {step_low_carry, low_carry[16*CARRY_BITS-1:DIGITS*CARRY_BITS]};
  end

endmodule
