// Column numbering shared by the extended Hamming encoders and decoders.
package dfu_secded_pkg;

  // Data bit index takes the index-th Hamming position that is not a power of two.
  // The powers of two belong to check bits 6:0, and check bit 7 is the overall parity.
  // Such a position lies strictly between 2**k and 2**(k+1), where k + 1 check positions
  // come before it, so it equals index + 2 + k.
  function automatic logic [6:0] column(int index);
    logic [6:0] position;
    position = 7'd0;
    for (int k = 1; k < 7; k++) begin
      if ((index + 2 + k > (1 << k)) && (index + 2 + k < (1 << (k + 1)))) begin
        position = 7'(index + 2 + k);
      end
    end
    return position;
  endfunction

endpackage
