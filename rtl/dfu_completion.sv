// Completion buffer with SEC-DED, in-order reads and the output FIFO that drives the completion port.
module dfu_completion (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,
  input  logic        scan_en,
  input  logic        commit,
  input  logic [87:0] commit_word,
  input  logic        inject_armed,
  input  logic [6:0]  inject_bit0,
  input  logic [6:0]  inject_bit1,
  input  logic        inject_double,
  output logic        buffer_write,    // a word is written into the buffer in this cycle
  output logic        cpl_valid,
  output logic [87:0] cpl_data,
  input  logic        cpl_ready,
  output logic        credit_return,   // a word left on the port in the previous cycle
  output logic        ecc_corrected
);

  import dfu_pkg::*;

  // WRITE STAGE
  logic        write_valid;
  logic [87:0] write_word;
  logic        write_word_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= commit;
    end
  end

  dfu_clock_gate u_gate_write_word (
    .clk     (clk),
    .en      (commit),
    .test_en (scan_en),
    .gclk    (write_word_clk)
  );

  always_ff @(posedge write_word_clk) begin
    write_word <= commit_word;
  end

  assign buffer_write = write_valid;

  // ENCODE AND INJECT
  logic [7:0]  write_check;
  logic [95:0] inject_mask;
  logic [95:0] write_codeword;

  dfu_secded_encoder #(
    .DATA_BITS (88)
  ) u_encoder (
    .data  (write_word),
    .check (write_check)
  );

  for (genvar i = 0; i < 96; i++) begin : g_inject
    assign inject_mask[i] = inject_armed & ((inject_bit0 == i) ^ (inject_double & (inject_bit1 == i)));
  end

  assign write_codeword = {write_check, write_word} ^ inject_mask;

  // POINTERS
  // An extra wrap bit tells a full buffer from an empty one.
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       write_pointer_clk;
  logic       read_pointer_clk;
  logic       read_enable;

  dfu_clock_gate u_gate_write_pointer (
    .clk     (clk),
    .en      (write_valid | rst),
    .test_en (scan_en),
    .gclk    (write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk) begin
    if (rst) begin
      write_pointer <= 8'd0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  dfu_clock_gate u_gate_read_pointer (
    .clk     (clk),
    .en      (read_enable | rst),
    .test_en (scan_en),
    .gclk    (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk) begin
    if (rst) begin
      read_pointer <= 8'd0;
    end else begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  // BUFFER MACROS
  logic [63:0] read_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_high;  // upper half of the status macro is not used
  /* verilator lint_on UNUSEDSIGNAL */

  dfu_sram_128x64 u_buffer_result (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_pointer[6:0]),
    .rdata (read_low),
    .wen   (write_valid),
    .waddr (write_pointer[6:0]),
    .wdata (write_codeword[63:0])
  );

  dfu_sram_128x64 u_buffer_status (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_pointer[6:0]),
    .rdata (read_high),
    .wen   (write_valid),
    .waddr (write_pointer[6:0]),
    .wdata ({32'd0, write_codeword[95:64]})
  );

  // READ DECISION
  // A read is started only when the FIFO has room for it and for the read
  // already in flight, whatever the receiver does, so cpl_ready stays off this path.
  logic [2:0] fifo_valid;
  logic       read_pending;
  logic       fifo_room;

  assign fifo_room = read_pending ? ~fifo_valid[1] : ~fifo_valid[2];
  assign read_enable = (read_pointer != write_pointer) & fifo_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  // READ CORRECTION
  logic [95:0] read_codeword;
  logic [87:0] read_corrected;
  logic        read_single;
  logic        read_double;
  logic [87:0] fifo_in;

  assign read_codeword = {read_high[31:0], read_low};

  dfu_secded_decoder #(
    .DATA_BITS (88)
  ) u_decoder (
    .data      (read_codeword[87:0]),
    .check     (read_codeword[95:88]),
    .corrected (read_corrected),
    .single    (read_single),
    .double    (read_double)
  );

  assign fifo_in = read_double ? {ST_UNCORRECTABLE, read_codeword[85:0]} : read_corrected;
  assign ecc_corrected = read_pending & read_single;

  // OUTPUT FIFO
  // Entry 0 is always the head and drives the port straight from its flops.
  logic [87:0] fifo_word [3];
  logic        pop;
  logic        push;

  assign pop = fifo_valid[0] & cpl_ready;
  assign push = read_pending;

  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      fifo_valid[0] <= 1'b0;
    end else if (pop & ~push) begin
      fifo_valid[0] <= fifo_valid[1];
    end else if (push) begin
      fifo_valid[0] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_valid[2:1] <= 2'b00;
    end else if (pop & ~push) begin
      fifo_valid[2:1] <= {1'b0, fifo_valid[2]};
    end else if (push & ~pop) begin
      fifo_valid[2:1] <= fifo_valid[1:0];
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_fifo
    logic        entry_clk;
    logic        next_valid;
    logic [87:0] next_word;
    logic [87:0] entry_word;

    if (i < 2) begin : g_shift
      assign next_valid = fifo_valid[i+1];
      assign next_word = fifo_word[i+1];
    end else begin : g_last
      assign next_valid = 1'b0;
      assign next_word = fifo_in;
    end

    dfu_clock_gate u_gate_entry (
      .clk     (clk),
      .en      (push | next_valid),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (pop) begin
        entry_word <= next_valid ? next_word : fifo_in;
      end else if (~fifo_valid[i]) begin
        entry_word <= fifo_in;
      end
    end

    assign fifo_word[i] = entry_word;
  end

  assign cpl_valid = fifo_valid[0];
  assign cpl_data = fifo_word[0];

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= pop;
    end
  end

endmodule
