// S8 check of the two datapath copies, commit and retry control, configuration and RAS outputs.
module dfu_checker (
  input  logic           clk,
  input  logic           rst,
  input  logic           scan_en,
  // copy A result register
  input  logic           a_valid,
  input  logic [63:0]    a_result,
  input  logic [1:0]     a_cc,
  input  logic [3:0]     a_flags,
  input  logic           a_wen,
  input  logic [3:0]     a_op,
  input  logic [15:0]    a_dst_sel,
  input  dfu_pkg::side_t a_side,
  // copy B result register
  input  logic           b_valid,
  input  logic [63:0]    b_result,
  input  logic [1:0]     b_cc,
  input  logic [3:0]     b_flags,
  input  logic           b_wen,
  input  logic [3:0]     b_op,
  input  logic [15:0]    b_dst_sel,
  input  dfu_pkg::side_t b_side,
  // commit
  output logic           commit,
  output logic [87:0]    commit_word,
  output logic           checkpoint_en,
  output logic           flush,
  output logic           stop,
  output logic           discard,
  output logic           config_commit,
  // configuration
  output logic [2:0]     default_rmode,
  output logic           gate_a,
  output logic           gate_b,
  output logic           gate_ldb,
  // memory injection
  output logic           queue_inject_armed,
  input  logic           queue_write,
  output logic           buffer_inject_armed,
  input  logic           buffer_write,
  output logic [6:0]     inject_bit0,
  output logic [6:0]     inject_bit1,
  output logic           inject_double,
  output logic [6:0]     buffer_inject_bit0,
  output logic [6:0]     buffer_inject_bit1,
  output logic           buffer_inject_double,
  // RAS
  input  logic           queue_corrected,
  input  logic           buffer_corrected,
  output logic           ras_hard_error,
  output logic           ras_retry,
  output logic           ras_ecc_corrected
);

  import dfu_pkg::*;

  // CONFIGURATION REGISTERS
  logic [3:0] trap_enable;
  logic [3:0] retry_limit;
  logic [6:0] inject_compare_bit;
  logic       buffer_target;
  logic       config_clk;

  dfu_clock_gate u_gate_config (
    .clk     (clk),
    .en      (config_commit | rst),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      default_rmode <= RM_TIES_EVEN;
      trap_enable <= 4'd0;
      retry_limit <= 4'd3;
      gate_a <= 1'b0;
      gate_b <= 1'b0;
      gate_ldb <= 1'b0;
      inject_compare_bit <= 7'd0;
      buffer_target <= 1'b0;
      inject_bit0 <= 7'd0;
      inject_bit1 <= 7'd0;
      inject_double <= 1'b0;
    end else begin
      default_rmode <= a_result[CFG_RM +: 3];
      trap_enable <= a_result[CFG_TRAP +: 4];
      retry_limit <= a_result[CFG_LIMIT +: 4];
      gate_a <= a_result[CFG_GATE_A];
      gate_b <= a_result[CFG_GATE_B];
      gate_ldb <= a_result[CFG_GATE_LDB];
      inject_compare_bit <= a_result[CFG_CBIT +: 7];
      buffer_target <= a_result[CFG_MTARGET +: 2] == 2'd2;
      inject_bit0 <= a_result[CFG_MBIT0 +: 7];
      inject_bit1 <= a_result[CFG_MBIT1 +: 7];
      inject_double <= a_result[CFG_MDOUBLE];
    end
  end

  // COMPARE INJECTION
  logic [3:0]          inject_count;
  logic                inject_live;
  logic                inject_step;
  logic [CHK_BITS-1:0] inject_mask;
  logic                inject_count_clk;
  logic                check;

  assign inject_live = (inject_count != 4'd0) & b_valid & (b_op <= OP_CMP);
  assign inject_step = check & inject_live & (inject_count != 4'd15);

  for (genvar i = 0; i < CHK_BITS; i++) begin : g_inject
    assign inject_mask[i] = inject_live & (inject_compare_bit == i);
  end

  dfu_clock_gate u_gate_inject_count (
    .clk     (clk),
    .en      (config_commit | inject_step | rst),
    .test_en (scan_en),
    .gclk    (inject_count_clk)
  );

  always_ff @(posedge inject_count_clk) begin
    if (rst) begin
      inject_count <= 4'd0;
    end else if (config_commit) begin
      inject_count <= a_result[CFG_CCOUNT +: 4];
    end else begin
      inject_count <= inject_count - 4'd1;
    end
  end

  // COMPARE
  // The compare is the critical path of the block. It stays a flat XOR reduced
  // by an OR tree, and its result drives the commit and gate enables directly.
  logic [CHK_BITS-1:0] checked_a;
  logic [CHK_BITS-1:0] checked_b;
  logic                differ;
  logic                mismatch;
  logic                hard_error;

  assign checked_a = {a_wen, a_flags, a_cc, a_result};
  assign checked_b = {b_wen, b_flags, b_cc, b_result} ^ inject_mask;

  // The commit takes the tag, destination and opcode from copy A, so they are
  // compared too. An upset there would otherwise return a wrong tag or write
  // the wrong checkpoint register with status done.
  logic [37:0] control_a;
  logic [37:0] control_b;

  assign control_a = {a_op, a_dst_sel, a_side};
  assign control_b = {b_op, b_dst_sel, b_side};
  assign differ = |(checked_a ^ checked_b) | |(control_a ^ control_b);
  assign mismatch = (a_valid ^ b_valid) | (a_valid & differ);
  assign check = (a_valid | b_valid) & ~flush & ~hard_error;

  // DECISION
  logic [3:0] retry_count;
  logic       at_limit;
  logic       pass;
  logic       retry;
  logic       fail;
  logic       trap;
  logic       hard;

  assign at_limit = retry_count == retry_limit;
  assign pass = check & ~mismatch;
  assign retry = check & mismatch & ~at_limit;
  assign fail = check & mismatch & at_limit;
  assign trap = pass & ~a_side.poison & ~a_side.discard & |(a_flags & trap_enable);
  assign hard = fail | (pass & a_side.poison);

  assign commit = pass | fail;
  assign checkpoint_en = pass & a_wen & ~trap & ~a_side.poison & ~a_side.discard;
  assign config_commit = pass & (a_op == OP_CONFIG);

  // COMPLETION WORD
  // A valid bit lost in one copy leaves no trusted word, so that hard error
  // returns zeros with the tag and side information of the copy still valid.
  logic [1:0]  status;
  logic        lone;
  logic [15:0] tag;
  logic        discarded;

  assign lone = a_valid ^ b_valid;
  assign tag = a_valid ? a_side.tag : b_side.tag;
  assign discarded = a_valid ? a_side.discard : b_side.discard;

  always_comb begin
    if (hard) begin
      status = ST_HARD_ERROR;
    end else if (trap | discarded) begin
      status = ST_TRAPPED;
    end else begin
      status = ST_DONE;
    end
  end

  assign commit_word[63:0] = lone ? 64'd0 : a_result;
  assign commit_word[CPL_TAG +: 16] = tag;
  assign commit_word[CPL_CC +: 2] = lone ? 2'd0 : a_cc;
  assign commit_word[CPL_FLAGS +: 4] = lone ? 4'd0 : a_flags;
  assign commit_word[CPL_STATUS +: 2] = status;

  // RETRY COUNTER
  logic retry_count_clk;

  dfu_clock_gate u_gate_retry_count (
    .clk     (clk),
    .en      (retry | commit | rst),
    .test_en (scan_en),
    .gclk    (retry_count_clk)
  );

  always_ff @(posedge retry_count_clk) begin
    if (rst | commit) begin
      retry_count <= 4'd0;
    end else begin
      retry_count <= retry_count + 4'd1;
    end
  end

  // CONTROL STATE
  logic config_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush <= 1'b0;
      hard_error <= 1'b0;
      discard <= 1'b0;
      config_pulse <= 1'b0;
    end else begin
      flush <= retry | trap | hard;
      hard_error <= hard_error | hard;
      config_pulse <= config_commit;
      if (trap) begin
        discard <= 1'b1;
      end else if (config_commit & a_result[CFG_RESUME]) begin
        discard <= 1'b0;
      end
    end
  end

  assign stop = hard_error;

  // MEMORY INJECTION
  // The buffer target arms one cycle after the commit, so that the CONFIG's
  // own completion word is written clean. Its bit numbers load with the armed
  // flag, because the word written in that cycle may still take the previous
  // CONFIG's injection.
  logic buffer_inject_clk;

  dfu_clock_gate u_gate_buffer_inject (
    .clk     (clk),
    .en      (config_pulse | rst),
    .test_en (scan_en),
    .gclk    (buffer_inject_clk)
  );

  always_ff @(posedge buffer_inject_clk) begin
    if (rst) begin
      buffer_inject_bit0 <= 7'd0;
      buffer_inject_bit1 <= 7'd0;
      buffer_inject_double <= 1'b0;
    end else begin
      buffer_inject_bit0 <= inject_bit0;
      buffer_inject_bit1 <= inject_bit1;
      buffer_inject_double <= inject_double;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_inject_armed <= 1'b0;
      buffer_inject_armed <= 1'b0;
    end else begin
      if (config_commit) begin
        queue_inject_armed <= a_result[CFG_MTARGET +: 2] == 2'd1;
      end else if (queue_write) begin
        queue_inject_armed <= 1'b0;
      end
      if (config_pulse) begin
        buffer_inject_armed <= buffer_target;
      end else if (buffer_write) begin
        buffer_inject_armed <= 1'b0;
      end
    end
  end

  // RAS OUTPUTS
  // Two words corrected in one cycle give two pulses in turn, from a small backlog.
  logic [1:0] ecc_backlog;
  logic [2:0] ecc_total;

  assign ecc_total = {1'b0, ecc_backlog} + {2'd0, queue_corrected} + {2'd0, buffer_corrected};

  always_ff @(posedge clk) begin
    if (rst) begin
      ras_hard_error <= 1'b0;
      ras_retry <= 1'b0;
      ras_ecc_corrected <= 1'b0;
      ecc_backlog <= 2'd0;
    end else begin
      ras_hard_error <= hard_error | hard;
      ras_retry <= retry;
      ras_ecc_corrected <= ecc_total != 3'd0;
      ecc_backlog <= (ecc_total == 3'd0) ? 2'd0 : (ecc_total > 3'd3) ? 2'd3 : 2'(ecc_total - 3'd1);
    end
  end

endmodule
