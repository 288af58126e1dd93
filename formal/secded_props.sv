// Properties of the SEC-DED encoder and decoder pair for any data word and error positions.
module secded_props #(
  parameter int DATA_BITS  = 112,
  parameter int ERRORS     = 1,        // bits inverted in the codeword, 0 to 2
  parameter int FIRST_FROM = 0,        // range of the first inverted bit
  parameter int FIRST_TO   = DATA_BITS + 8
) (
  input logic [DATA_BITS-1:0] data,
  input logic [6:0]           first,  // codeword bits to invert
  input logic [6:0]           second
);

  localparam int CODE_BITS = DATA_BITS + 8;

  // ENCODE
  logic [7:0]           check;
  logic [CODE_BITS-1:0] codeword;
  logic [CODE_BITS-1:0] error;
  logic [CODE_BITS-1:0] received;

  dfu_secded_encoder #(
    .DATA_BITS (DATA_BITS)
  ) u_encoder (
    .data  (data),
    .check (check)
  );

  assign codeword = {check, data};

  always_comb begin
    error = '0;
    if (ERRORS > 0) begin
      error[first] = 1'b1;
    end
    if (ERRORS > 1) begin
      error[second] = 1'b1;
    end
  end

  assign received = codeword ^ error;

  // DECODE
  logic [DATA_BITS-1:0] corrected;
  logic                 single;
  logic                 double;

  dfu_secded_decoder #(
    .DATA_BITS (DATA_BITS)
  ) u_decoder (
    .data      (received[DATA_BITS-1:0]),
    .check     (received[CODE_BITS-1:DATA_BITS]),
    .corrected (corrected),
    .single    (single),
    .double    (double)
  );

  // ERROR POSITIONS
  // The two inverted bits are taken in ascending order, which covers every
  // pair. A proof over all pairs at once ran for over 15 minutes, so each
  // task takes a slice of first positions.
  always_comb begin
    assume (first >= FIRST_FROM && first < FIRST_TO && first < CODE_BITS);
    assume (second > first && second < CODE_BITS);
  end

  // PROPERTIES
  always_comb begin

    if (ERRORS == 0) begin
      assert (corrected == data);
      assert (!single && !double);
    end

    if (ERRORS == 1) begin
      assert (corrected == data);
      assert (single && !double);
    end

    // An uncorrectable word leaves the decoder as it was read.
    if (ERRORS == 2) begin
      assert (double && !single);
      assert (corrected == received[DATA_BITS-1:0]);
    end
  end

endmodule
