// Extended Hamming decoder that corrects one bit and flags two.
module dfu_secded_decoder #(
  parameter int DATA_BITS = 112
) (
  input  logic [DATA_BITS-1:0] data,
  input  logic [7:0]           check,
  output logic [DATA_BITS-1:0] corrected,
  output logic                 single,   // one bit corrected, check bits included
  output logic                 double    // uncorrectable, data passed as read
);

  import dfu_secded_pkg::column;

  localparam int LAST_POSITION = DATA_BITS + 7;

  // SYNDROME
  logic [7:0] expected;
  logic [6:0] syndrome;
  logic       parity_error;
  logic       in_range;

  dfu_secded_encoder #(
    .DATA_BITS (DATA_BITS)
  ) u_encoder (
    .data  (data),
    .check (expected)
  );

  assign syndrome = expected[6:0] ^ check[6:0];
  assign parity_error = ^(expected ^ check);
  assign in_range = {25'd0, syndrome} <= LAST_POSITION;

  // CLASSIFY
  assign single = parity_error & in_range;
  assign double = (~parity_error & (syndrome != 7'd0)) | (parity_error & ~in_range);

  // CORRECT
  for (genvar i = 0; i < DATA_BITS; i++) begin : g_correct
    assign corrected[i] = data[i] ^ (parity_error & (syndrome == column(i)));
  end

endmodule
