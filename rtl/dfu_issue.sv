// Issue side of the unit, from the input register through the queue to the S2 hold.
module dfu_issue (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_early,
  input  logic                 scan_en,
  // issue port
  input  logic                 iss_valid,
  input  logic [111:0]         iss_data,
  output logic                 iss_ready,
  input  logic                 credit_return,
  // checker
  input  logic                 flush,
  input  logic                 stop,             // hard error, dispatch stops for good
  input  logic                 discard,
  input  logic                 commit,
  input  logic                 config_commit,
  input  logic [2:0]           default_rmode,
  input  logic                 inject_armed,
  input  logic [6:0]           inject_bit0,
  input  logic [6:0]           inject_bit1,
  input  logic                 inject_double,
  output logic                 queue_write,
  output logic                 ecc_corrected,
  // FPR read ports
  output logic [3:0]           read_a_index,
  output logic [3:0]           read_b_index,
  input  logic [63:0]          read_a_data,
  input  logic [63:0]          read_b_data,
  // datapath hand-off
  output logic                 s2_go,
  input  logic                 s3_ready,
  input  logic [15:0]          pending,
  input  logic                 empty,
  output logic [3:0]           s2_op,
  output logic [2:0]           s2_rmode,
  output logic [3:0]           s2_dst,
  output logic [63:0]          s2_a,
  output logic [63:0]          s2_b,
  output dfu_pkg::side_t       s2_side
);

  import dfu_pkg::*;

  // INPUT REGISTER
  // The port pins go straight to flops. The accept is formed one cycle later
  // from the registered valid and the ready that was driven with it.
  logic         input_valid;
  logic         input_ready;
  logic [111:0] input_packet;
  logic         input_clk;
  logic         accepted;

  always_ff @(posedge clk) begin
    input_valid <= iss_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_ready <= 1'b0;
    end else begin
      input_ready <= iss_ready;
    end
  end

  dfu_clock_gate u_gate_input (
    .clk     (clk),
    .en      (iss_valid),
    .test_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_packet <= iss_data;
  end

  assign accepted = input_valid & input_ready;

  // CREDITS
  // The accept in the current cycle is not known until the next. It is counted
  // as if it happens, and ready falls one packet early.
  logic [7:0] outstanding;
  logic [7:0] outstanding_next;
  logic [8:0] committed_credits;
  logic       credits_clk;

  assign outstanding_next = outstanding + {7'd0, accepted} - {7'd0, credit_return};
  assign committed_credits = {1'b0, outstanding_next} + {8'd0, iss_ready};

  dfu_clock_gate u_gate_credits (
    .clk     (clk),
    .en      (accepted | credit_return | rst),
    .test_en (scan_en),
    .gclk    (credits_clk)
  );

  always_ff @(posedge credits_clk) begin
    if (rst) begin
      outstanding <= 8'd0;
    end else begin
      outstanding <= outstanding_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | rst_early | stop) begin
      iss_ready <= 1'b0;
    end else begin
      iss_ready <= committed_credits < 9'd128;
    end
  end

  // QUEUE WRITE
  logic [7:0]   input_check;
  logic [119:0] inject_mask;
  logic [119:0] write_codeword;

  dfu_secded_encoder #(
    .DATA_BITS (112)
  ) u_encoder (
    .data  (input_packet),
    .check (input_check)
  );

  for (genvar i = 0; i < 120; i++) begin : g_inject
    assign inject_mask[i] = inject_armed & ((inject_bit0 == i) ^ (inject_double & (inject_bit1 == i)));
  end

  assign write_codeword = {input_check, input_packet} ^ inject_mask;
  assign queue_write = accepted & ~rst;

  // POINTERS
  // An extra wrap bit tells a full queue from an empty one.
  logic [7:0] write_pointer;
  logic [7:0] dispatch_pointer;
  logic [7:0] commit_pointer;
  logic       write_pointer_clk;
  logic       dispatch_pointer_clk;
  logic       commit_pointer_clk;
  logic       read_enable;

  dfu_clock_gate u_gate_write_pointer (
    .clk     (clk),
    .en      (queue_write | rst),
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

  dfu_clock_gate u_gate_dispatch_pointer (
    .clk     (clk),
    .en      (read_enable | flush | rst),
    .test_en (scan_en),
    .gclk    (dispatch_pointer_clk)
  );

  always_ff @(posedge dispatch_pointer_clk) begin
    if (rst) begin
      dispatch_pointer <= 8'd0;
    end else if (flush) begin
      dispatch_pointer <= commit_pointer;
    end else begin
      dispatch_pointer <= dispatch_pointer + 8'd1;
    end
  end

  dfu_clock_gate u_gate_commit_pointer (
    .clk     (clk),
    .en      (commit | rst),
    .test_en (scan_en),
    .gclk    (commit_pointer_clk)
  );

  always_ff @(posedge commit_pointer_clk) begin
    if (rst) begin
      commit_pointer <= 8'd0;
    end else begin
      commit_pointer <= commit_pointer + 8'd1;
    end
  end

  // QUEUE MACROS
  // The write pointer moves at the write edge. An entry becomes readable from
  // the cycle after its write and is never read while it is written.
  logic [63:0] read_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_high;  // top 8 bits are not used
  /* verilator lint_on UNUSEDSIGNAL */

  dfu_sram_128x64 u_queue_low (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (dispatch_pointer[6:0]),
    .rdata (read_low),
    .wen   (queue_write),
    .waddr (write_pointer[6:0]),
    .wdata (write_codeword[63:0])
  );

  dfu_sram_128x64 u_queue_high (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (dispatch_pointer[6:0]),
    .rdata (read_high),
    .wen   (queue_write),
    .waddr (write_pointer[6:0]),
    .wdata ({8'd0, write_codeword[119:64]})
  );

  // S1 CONTROL
  // A stalled S1 needs no register because the macro holds its output while ren is low.
  logic s1_valid;
  logic s1_fresh;
  logic s1_advance;
  logic s2_valid;

  assign s1_advance = s1_valid & (~s2_valid | s2_go);
  assign read_enable = (write_pointer != dispatch_pointer) & (~s1_valid | s1_advance) & ~flush & ~stop;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      s1_valid <= 1'b0;
    end else if (read_enable) begin
      s1_valid <= 1'b1;
    end else if (s1_advance) begin
      s1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_fresh <= 1'b0;
    end else begin
      s1_fresh <= read_enable;
    end
  end

  // S1 CORRECTION
  logic [119:0] read_codeword;
  logic [111:0] packet;
  logic         read_single;
  logic         read_double;

  assign read_codeword = {read_high[55:0], read_low};

  dfu_secded_decoder #(
    .DATA_BITS (112)
  ) u_decoder (
    .data      (read_codeword[111:0]),
    .check     (read_codeword[119:112]),
    .corrected (packet),
    .single    (read_single),
    .double    (read_double)
  );

  assign ecc_corrected = s1_fresh & read_single;

  // S1 DECODE
  logic [3:0] decoded_op;
  logic       arithmetic;
  logic       memory_b;

  always_comb begin
    decoded_op = packet[PKT_OP +: 4];
    if (read_double | (decoded_op > OP_CONFIG)) begin
      decoded_op = OP_NOP;
    end
  end

  assign arithmetic = (decoded_op == OP_ADD) | (decoded_op == OP_SUB) | (decoded_op == OP_MUL) | (decoded_op == OP_CMP);
  assign memory_b = packet[PKT_BMEM] | (decoded_op == OP_LOAD) | (decoded_op == OP_CONFIG);

  // S2 REGISTER
  logic [3:0]  op;
  logic [3:0]  dst;
  logic [3:0]  srca;
  logic [3:0]  srcb;
  logic [15:0] srca_sel;
  logic [15:0] srcb_sel;
  logic        reads_a;
  logic        reads_b;
  logic        b_from_memory;
  logic        is_config;
  logic        resume;
  logic        override;
  logic [2:0]  override_rmode;
  logic [15:0] tag;
  logic [63:0] memory_operand;
  logic        poison;
  logic        s2_clk;

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      s2_valid <= 1'b0;
    end else if (s1_advance) begin
      s2_valid <= 1'b1;
    end else if (s2_go) begin
      s2_valid <= 1'b0;
    end
  end

  dfu_clock_gate u_gate_s2 (
    .clk     (clk),
    .en      (s1_advance),
    .test_en (scan_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    op <= decoded_op;
    dst <= packet[PKT_DST +: 4];
    srca <= packet[PKT_SRCA +: 4];
    srcb <= packet[PKT_SRCB +: 4];
    srca_sel <= 16'd1 << packet[PKT_SRCA +: 4];
    srcb_sel <= 16'd1 << packet[PKT_SRCB +: 4];
    reads_a <= arithmetic;
    reads_b <= arithmetic & ~packet[PKT_BMEM];
    b_from_memory <= memory_b;
    is_config <= decoded_op == OP_CONFIG;
    resume <= packet[PKT_MEM + CFG_RESUME];
    override <= packet[PKT_ROV];
    override_rmode <= packet[PKT_RM +: 3];
    tag <= packet[PKT_TAG +: 16];
    memory_operand <= packet[PKT_MEM +: 64];
    poison <= read_double;
  end

  // S2 HOLD
  // A CONFIG waits until copy A is empty, and nothing follows it until it
  // commits. A CONFIG that will be discarded still waits, but holds nothing.
  logic discard_this;
  logic config_now;
  logic source_hold;
  logic config_hold;
  logic config_in_flight;

  assign discard_this = discard & ~(is_config & resume) & ~poison;
  assign config_now = is_config & ~discard_this;
  assign source_hold = ~discard_this & ((reads_a & |(pending & srca_sel)) | (reads_b & |(pending & srcb_sel)));
  assign config_hold = is_config & ~empty;
  assign s2_go = s2_valid & s3_ready & ~source_hold & ~config_hold & ~config_in_flight & ~flush & ~stop;

  always_ff @(posedge clk) begin
    if (rst | flush | config_commit) begin
      config_in_flight <= 1'b0;
    end else if (s2_go & config_now) begin
      config_in_flight <= 1'b1;
    end
  end

  // S2 OPERANDS
  logic [2:0] rmode;

  assign rmode = override ? override_rmode : default_rmode;
  assign read_a_index = srca;
  assign read_b_index = srcb;

  assign s2_op = (poison | discard_this) ? OP_NOP : op;
  assign s2_rmode = (rmode > RM_ZERO) ? RM_TIES_EVEN : rmode;
  assign s2_dst = dst;
  assign s2_a = read_a_data;
  assign s2_b = b_from_memory ? memory_operand : read_b_data;
  assign s2_side.poison = poison;
  assign s2_side.discard = discard_this;
  assign s2_side.tag = tag;

endmodule
