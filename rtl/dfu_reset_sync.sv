// Three-flop synchronizer for the asynchronous reset input.
module dfu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_early,  // second stage, clears the handshake outputs
  output logic rst         // third stage, the internal synchronous reset
);

  logic [2:0] stage;

  // The assertion is sampled as well, because ASAP7 scan flops have no asynchronous reset.
  always_ff @(posedge clk) begin
    stage[0] <= ~rst_n;
    stage[1] <= stage[0];
    stage[2] <= stage[1];
  end

  assign rst_early = stage[1];
  assign rst = stage[2];

endmodule
