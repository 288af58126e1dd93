// One register stage on the load-data bus from the data cache to the vector unit.
module dfu_load_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         gate_open,
  input  logic         in_valid,
  input  logic [287:0] in_data,
  output logic         out_valid,
  output logic [287:0] out_data
);

  localparam int SLICE_BITS = 32;
  localparam int SLICES = 288 / SLICE_BITS;

  // VALID
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // DATA
  // The bus is split over several gates to keep each gated clock net short
  // across the width of the block.
  logic data_enable;

  assign data_enable = in_valid | gate_open;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic                  slice_clk;
    logic [SLICE_BITS-1:0] slice_data;

    dfu_clock_gate u_gate (
      .clk     (clk),
      .en      (data_enable),
      .test_en (scan_en),
      .gclk    (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      slice_data <= in_data[slice*SLICE_BITS +: SLICE_BITS];
    end

    assign out_data[slice*SLICE_BITS +: SLICE_BITS] = slice_data;
  end

endmodule
