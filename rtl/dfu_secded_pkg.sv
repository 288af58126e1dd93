// Column numbering shared by the extended Hamming encoders and decoders.
package dfu_secded_pkg;

  // Data bit index takes the index-th Hamming position that is not a power of two.
  // The powers of two belong to check bits 6:0, and check bit 7 is the overall parity.
  function automatic logic [6:0] column(int index);
    int position;
    int count;
    position = 2;
    count = -1;
    while (count < index) begin
      position = position + 1;
      if ((position & (position - 1)) != 0) begin
        count = count + 1;
      end
    end
    return 7'(position);
  endfunction

endpackage
