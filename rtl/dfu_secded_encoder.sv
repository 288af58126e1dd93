// Check bits of an extended Hamming code that corrects one bit and detects two.
module dfu_secded_encoder #(
  parameter int DATA_BITS = 112
) (
  input  logic [DATA_BITS-1:0] data,
  output logic [7:0]           check
);

  import dfu_secded_pkg::column;

  function automatic logic [DATA_BITS-1:0] hamming_mask(logic [2:0] check_index);
    logic [6:0] position;
    for (int i = 0; i < DATA_BITS; i++) begin
      position = column(i);
      hamming_mask[i] = position[check_index];
    end
  endfunction

  // Overall parity folded onto the data bits. A bit counts once for itself and
  // once for each Hamming check that covers it.
  function automatic logic [DATA_BITS-1:0] parity_mask();
    for (int i = 0; i < DATA_BITS; i++) begin
      parity_mask[i] = ~^column(i);
    end
  endfunction

  for (genvar b = 0; b < 7; b++) begin : g_hamming
    assign check[b] = ^(data & hamming_mask(b));
  end

  assign check[7] = ^(data & parity_mask());

endmodule
