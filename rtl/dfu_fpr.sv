// Working and checkpoint floating-point registers, held in flip-flops.
module dfu_fpr (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        restore,        // working registers take the checkpoint
  input  logic        write_en,
  input  logic [15:0] write_sel,
  input  logic [63:0] write_data,
  input  logic        checkpoint_en,
  input  logic [15:0] checkpoint_sel,
  input  logic [63:0] checkpoint_data,
  input  logic [3:0]  read_a_index,
  output logic [63:0] read_a_data,
  input  logic [3:0]  read_b_index,
  output logic [63:0] read_b_data
);

  logic [63:0] working [16];

  for (genvar r = 0; r < 16; r++) begin : g_register
    logic        working_clk;
    logic        checkpoint_clk;
    logic [63:0] working_value;
    logic [63:0] checkpoint_value;

    // WORKING COPY
    // The restore takes priority over a write from S7 in the same cycle,
    // because that packet is being flushed.
    dfu_clock_gate u_gate_working (
      .clk     (clk),
      .en      (restore | (write_en & write_sel[r])),
      .test_en (scan_en),
      .gclk    (working_clk)
    );

    always_ff @(posedge working_clk) begin
      if (restore) begin
        working_value <= checkpoint_value;
      end else begin
        working_value <= write_data;
      end
    end

    assign working[r] = working_value;

    // CHECKPOINT
    dfu_clock_gate u_gate_checkpoint (
      .clk     (clk),
      .en      (checkpoint_en & checkpoint_sel[r]),
      .test_en (scan_en),
      .gclk    (checkpoint_clk)
    );

    always_ff @(posedge checkpoint_clk) begin
      checkpoint_value <= checkpoint_data;
    end
  end

  // READ PORTS
  assign read_a_data = working[read_a_index];
  assign read_b_data = working[read_b_index];

endmodule
