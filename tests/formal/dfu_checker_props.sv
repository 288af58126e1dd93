// Properties of the S8 checker, proved over every input sequence after reset.
module dfu_checker_props (
  input  logic           clk,
  input  logic           a_valid,
  input  logic [63:0]    a_result,
  input  logic [1:0]     a_cc,
  input  logic [3:0]     a_flags,
  input  logic           a_wen,
  input  logic [3:0]     a_op,
  input  dfu_pkg::side_t a_side,
  input  logic           b_valid,
  input  logic [63:0]    b_result,
  input  logic [1:0]     b_cc,
  input  logic [3:0]     b_flags,
  input  logic           b_wen,
  input  logic [3:0]     b_op,
  input  dfu_pkg::side_t b_side,
  input  logic           queue_write,
  input  logic           buffer_write,
  input  logic           queue_corrected,
  input  logic           buffer_corrected
);

  import dfu_pkg::*;

  // RESET
  // Reset is held for the first cycle, and the checker is free from then on.
  logic rst;
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst = ~started;

  // CHECKER UNDER TEST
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
  logic        ras_hard_error;
  logic        ras_retry;
  logic        ras_ecc_corrected;

  dfu_checker u_checker (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
    .a_valid             (a_valid),
    .a_result            (a_result),
    .a_cc                (a_cc),
    .a_flags             (a_flags),
    .a_wen               (a_wen),
    .a_op                (a_op),
    .a_side              (a_side),
    .b_valid             (b_valid),
    .b_result            (b_result),
    .b_cc                (b_cc),
    .b_flags             (b_flags),
    .b_wen               (b_wen),
    .b_op                (b_op),
    .b_side              (b_side),
    .commit              (commit),
    .commit_word         (commit_word),
    .checkpoint_en       (checkpoint_en),
    .flush               (flush),
    .stop                (stop),
    .discard             (discard),
    .config_commit       (config_commit),
    .default_rmode       (default_rmode),
    .gate_a              (gate_a),
    .gate_b              (gate_b),
    .gate_ldb            (gate_ldb),
    .queue_inject_armed  (queue_inject_armed),
    .queue_write         (queue_write),
    .buffer_inject_armed (buffer_inject_armed),
    .buffer_write        (buffer_write),
    .inject_bit0         (inject_bit0),
    .inject_bit1         (inject_bit1),
    .inject_double       (inject_double),
    .queue_corrected     (queue_corrected),
    .buffer_corrected    (buffer_corrected),
    .ras_hard_error      (ras_hard_error),
    .ras_retry           (ras_retry),
    .ras_ecc_corrected   (ras_ecc_corrected)
  );

  // EXPECTED TAG OF A LONE PACKET
  // The damaged reading takes copy A's tag, which is stale when copy A lost the packet.
  logic [15:0] lone_tag;

`ifdef STALE_TAG
  assign lone_tag = a_side.tag;
`else
  assign lone_tag = a_valid ? a_side.tag : b_side.tag;
`endif

  // PROPERTIES
  always_comb begin
    if (started) begin
      // a lost valid bit at the limit
      if (commit & (a_valid ^ b_valid)) begin
        assert (commit_word[CPL_STATUS +: 2] == ST_HARD_ERROR);
        assert (commit_word[CPL_TAG +: 16] == lone_tag);
        assert (commit_word[63:0] == 64'd0);
        assert (commit_word[CPL_CC +: 2] == 2'd0);
        assert (commit_word[CPL_FLAGS +: 4] == 4'd0);
      end

      // nothing is checked in the flush cycle or after a hard error
      if (flush | stop) begin
        assert (~commit);
        assert (~checkpoint_en);
        assert (~config_commit);
      end

      // a retry pulse marks a flush cycle, and a hard error holds
      if (ras_retry) begin
        assert (flush);
      end
      if (stop) begin
        assert (ras_hard_error);
      end

      // the checkpoint is written only by a matching packet that does not trap
      if (checkpoint_en) begin
        assert (commit);
        assert (a_valid & b_valid);
        assert (commit_word[CPL_STATUS +: 2] == ST_DONE);
      end
    end
  end

endmodule
