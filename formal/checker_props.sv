// Properties of the S8 checker with every input free, from its first reset onwards.
module checker_props (
  input logic           rst,
  input logic           scan_en,
  input logic           a_valid,
  input logic [63:0]    a_result,
  input logic [1:0]     a_cc,
  input logic [3:0]     a_flags,
  input logic           a_wen,
  input logic [3:0]     a_op,
  input logic [15:0]    a_dst_sel,
  input dfu_pkg::side_t a_side,
  input logic           b_valid,
  input logic [63:0]    b_result,
  input logic [1:0]     b_cc,
  input logic [3:0]     b_flags,
  input logic           b_wen,
  input logic [3:0]     b_op,
  input logic [15:0]    b_dst_sel,
  input dfu_pkg::side_t b_side,
  input logic           queue_write,
  input logic           buffer_write,
  input logic           queue_corrected,
  input logic           buffer_corrected
);

  import dfu_pkg::*;

  // CLOCK
  // The checker's registers sit behind clock gates, so the proof runs in
  // multiclock mode and the clock toggles at every solver step.
  (* gclk *) logic step;
  logic clk = 1'b0;

  always_ff @(posedge step) begin
    clk <= ~clk;
  end

  // UNIT UNDER TEST
  logic        commit;
  logic [87:0] commit_word;
  logic        checkpoint_en;
  logic        flush;
  logic        stop;
  logic        discard;
  logic        config_commit;
  logic [2:0]  default_rmode;
  logic        gate_a;
  logic        gate_b;
  logic        gate_ldb;
  logic        queue_inject_armed;
  logic        buffer_inject_armed;
  logic [6:0]  inject_bit0;
  logic [6:0]  inject_bit1;
  logic        inject_double;
  logic [6:0]  buffer_inject_bit0;
  logic [6:0]  buffer_inject_bit1;
  logic        buffer_inject_double;
  logic        ras_hard_error;
  logic        ras_retry;
  logic        ras_ecc_corrected;

  dfu_checker u_checker (.*);

  // Scan shift opens every gate, which is outside functional mode.
  always_comb begin
    assume (!scan_en);
  end

  // CHECK INPUTS
  logic [CHK_BITS-1:0] word_a;
  logic [CHK_BITS-1:0] word_b;
  logic [CHK_BITS-1:0] injection;
  logic                injecting;
  logic [37:0]         control_a;
  logic [37:0]         control_b;
  logic                lone;
  logic                active;
  logic                mismatch;
  logic                hard_completion;
  logic [1:0]          status;

  // Reference model state
  logic [3:0] limit;
  logic [3:0] retries;                    // retries since the last commit, as seen on ras_retry
  logic [6:0] compare_bit;
  logic [3:0] compare_count;

  assign word_a = {a_wen, a_flags, a_cc, a_result};
  assign word_b = {b_wen, b_flags, b_cc, b_result};
  assign control_a = {a_op, a_dst_sel, a_side};
  assign control_b = {b_op, b_dst_sel, b_side};
  assign injecting = (compare_count != 4'd0) & b_valid & (b_op <= OP_CMP);
  assign injection = injecting ? CHK_BITS'(1) << compare_bit : '0;
  assign lone = a_valid ^ b_valid;
  assign active = (a_valid | b_valid) & ~flush & ~stop;
  assign mismatch = lone | (a_valid & b_valid & ((word_a != (word_b ^ injection)) | (control_a != control_b)));
  assign status = commit_word[CPL_STATUS +: 2];
  assign hard_completion = commit & (status == ST_HARD_ERROR);

  // REFERENCE MODEL
  logic reset_seen = 1'b0;
  logic live;

  assign live = reset_seen & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
      limit <= 4'd3;
      retries <= 4'd0;
      compare_bit <= 7'd0;
      compare_count <= 4'd0;
    end else begin
      if (active & ~mismatch & (a_op == OP_CONFIG)) begin
        limit <= a_result[CFG_LIMIT +: 4];
        compare_bit <= a_result[CFG_CBIT +: 7];
        compare_count <= a_result[CFG_CCOUNT +: 4];
      end else if (active & injecting & (compare_count != 4'd15)) begin
        compare_count <= compare_count - 4'd1;
      end
      if (commit) begin
        retries <= 4'd0;
      end else if (ras_retry) begin
        retries <= retries + 4'd1;
      end
    end
  end

  // LAST CYCLE
  logic       last_live = 1'b0;
  logic       last_rst;
  logic       last_commit;
  logic       last_flush;
  logic       last_stop;
  logic       last_lone_check;
  logic       last_retry_due;
  logic       last_hard_due;
  logic       last_hard_error;
  logic [3:0] last_retry_count;
  logic [3:0] last_inject_count;

  always_ff @(posedge clk) begin
    last_live <= live;
    last_rst <= rst;
    last_commit <= commit;
    last_flush <= flush;
    last_stop <= stop;
    last_lone_check <= active & lone;
    last_retry_due <= active & mismatch & (retries != limit);
    last_hard_due <= active & mismatch & (retries == limit);
    last_hard_error <= ras_hard_error;
    last_retry_count <= u_checker.retry_count;
    last_inject_count <= u_checker.inject_count;
  end

  // PROPERTIES IN THE CHECK CYCLE
  always @(posedge clk) begin
    if (live) begin
      // A lone valid bit is a hard error or a retry, never a commit.
      if (active & lone) begin
        assert (!checkpoint_en);
        assert (!config_commit);
        assert (!commit || status == ST_HARD_ERROR);
      end

      // A hard error from a lone valid bit returns the valid copy's tag and nothing else.
      if (active & lone & hard_completion) begin
        assert (commit_word[63:0] == 64'd0);
        assert (commit_word[CPL_CC +: 2] == 2'd0);
        assert (commit_word[CPL_FLAGS +: 4] == 4'd0);
        assert (commit_word[CPL_TAG +: 16] == (a_valid ? a_side.tag : b_side.tag));
      end

      // With both copies valid, the completion word is copy A's.
      if (commit & a_valid & b_valid) begin
        assert (commit_word[63:0] == a_result);
        assert (commit_word[CPL_CC +: 2] == a_cc);
        assert (commit_word[CPL_FLAGS +: 4] == a_flags);
        assert (commit_word[CPL_TAG +: 16] == a_side.tag);
      end

      // Flush cycle and stopped unit
      if (flush | stop) begin
        assert (!commit);
        assert (!checkpoint_en);
        assert (!config_commit);
      end

      // Decision at the limit
      if (active & mismatch & (retries == limit)) begin
        assert (hard_completion);
      end
      if (active & mismatch & (retries != limit)) begin
        assert (!commit);
      end
      if (active & ~mismatch) begin
        assert (commit);
        assert (config_commit == (a_op == OP_CONFIG));
      end
      if (!active) begin
        assert (!commit);
      end

      // Retry counter
      assert (retries <= limit);
      assert (u_checker.retry_count <= u_checker.retry_limit);
      assert (u_checker.retry_count == retries + 4'(ras_retry));
      assert (u_checker.retry_limit == limit);
      assert (ras_hard_error == stop);
    end
  end

  // PROPERTIES ONE CYCLE LATER
  always @(posedge clk) begin
    if (last_live) begin
      if (last_lone_check) begin
        assert (flush);
        assert (ras_retry == !last_commit);
      end

      // The check is off in the flush cycle, so it neither retries nor counts.
      if (last_flush) begin
        assert (!ras_retry);
        assert (!flush);
        assert (u_checker.retry_count == last_retry_count);
        assert (u_checker.inject_count == last_inject_count);
      end

      if (last_commit | last_stop) begin
        assert (!ras_retry);
      end

      if (last_retry_due) begin
        assert (ras_retry && flush);
      end
      if (last_hard_due) begin
        assert (ras_hard_error && flush && !ras_retry);
      end
    end

    // Only a reset clears a hard error.
    if (last_live & last_hard_error & ~last_rst) begin
      assert (ras_hard_error);
    end
  end

  // REACHABILITY
  always @(posedge clk) begin
    if (live) begin
      cover (active & lone & hard_completion & b_valid);
      cover (active & lone & ~commit & a_valid);
      cover (active & mismatch & (retries == 4'd3) & ~lone);
      cover (flush & a_valid & b_valid & mismatch);
      cover (last_hard_error & ras_hard_error & ~commit & a_valid);
    end
  end

endmodule
