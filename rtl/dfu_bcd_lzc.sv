// Leading zero digits of a 16-digit BCD coefficient, by a binary tree of digit groups.
module dfu_bcd_lzc (
  input  logic [63:0] digits,
  output logic [4:0]  count,     // 16 for a zero coefficient
  output logic [15:0] nonzero    // one flag a digit
);

  for (genvar index = 0; index < 16; index++) begin : g_digit
    assign nonzero[index] = |digits[4*index+3:4*index];
  end

  // PAIRS
  logic [7:0] pair_any;
  logic [7:0] pair_count;

  for (genvar index = 0; index < 8; index++) begin : g_pair
    assign pair_any[index] = nonzero[2*index+1] | nonzero[2*index];
    assign pair_count[index] = !nonzero[2*index+1];
  end

  // QUADS
  logic [3:0]      quad_any;
  logic [3:0][1:0] quad_count;

  for (genvar index = 0; index < 4; index++) begin : g_quad
    assign quad_any[index] = pair_any[2*index+1] | pair_any[2*index];
    assign quad_count[index] = pair_any[2*index+1] ? {1'b0, pair_count[2*index+1]} : {1'b1, pair_count[2*index]};
  end

  // OCTETS
  logic [1:0]      octet_any;
  logic [1:0][2:0] octet_count;

  for (genvar index = 0; index < 2; index++) begin : g_octet
    assign octet_any[index] = quad_any[2*index+1] | quad_any[2*index];
    assign octet_count[index] = quad_any[2*index+1] ? {1'b0, quad_count[2*index+1]} : {1'b1, quad_count[2*index]};
  end

  // WHOLE
  logic [3:0] whole_count;

  assign whole_count = octet_any[1] ? {1'b0, octet_count[1]} : {1'b1, octet_count[0]};
  assign count = (octet_any[1] | octet_any[0]) ? {1'b0, whole_count} : 5'd16;

endmodule
