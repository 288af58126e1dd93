// The checker against its mutant buffer-injection gate, with every input free.
module mutant_checker_props #(
  parameter bit SERIAL = 1
) (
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
  (* gclk *) logic step;
  logic clk = 1'b0;

  always_ff @(posedge step) begin
    clk <= ~clk;
  end

  // ORIGINAL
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

  // MUTANT
  logic        mutant_commit;
  logic [87:0] mutant_commit_word;
  logic        mutant_checkpoint_en;
  logic        mutant_flush;
  logic        mutant_stop;
  logic        mutant_discard;
  logic        mutant_config_commit;
  logic [2:0]  mutant_default_rmode;
  logic        mutant_gate_a;
  logic        mutant_gate_b;
  logic        mutant_gate_ldb;
  logic        mutant_queue_inject_armed;
  logic        mutant_buffer_inject_armed;
  logic [6:0]  mutant_inject_bit0;
  logic [6:0]  mutant_inject_bit1;
  logic        mutant_inject_double;
  logic [6:0]  mutant_buffer_inject_bit0;
  logic [6:0]  mutant_buffer_inject_bit1;
  logic        mutant_buffer_inject_double;
  logic        mutant_ras_hard_error;
  logic        mutant_ras_retry;
  logic        mutant_ras_ecc_corrected;

  dfu_checker_mutant u_mutant (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .a_valid              (a_valid),
    .a_result             (a_result),
    .a_cc                 (a_cc),
    .a_flags              (a_flags),
    .a_wen                (a_wen),
    .a_op                 (a_op),
    .a_dst_sel            (a_dst_sel),
    .a_side               (a_side),
    .b_valid              (b_valid),
    .b_result             (b_result),
    .b_cc                 (b_cc),
    .b_flags              (b_flags),
    .b_wen                (b_wen),
    .b_op                 (b_op),
    .b_dst_sel            (b_dst_sel),
    .b_side               (b_side),
    .commit               (mutant_commit),
    .commit_word          (mutant_commit_word),
    .checkpoint_en        (mutant_checkpoint_en),
    .flush                (mutant_flush),
    .stop                 (mutant_stop),
    .discard              (mutant_discard),
    .config_commit        (mutant_config_commit),
    .default_rmode        (mutant_default_rmode),
    .gate_a               (mutant_gate_a),
    .gate_b               (mutant_gate_b),
    .gate_ldb             (mutant_gate_ldb),
    .queue_inject_armed   (mutant_queue_inject_armed),
    .queue_write          (queue_write),
    .buffer_inject_armed  (mutant_buffer_inject_armed),
    .buffer_write         (buffer_write),
    .inject_bit0          (mutant_inject_bit0),
    .inject_bit1          (mutant_inject_bit1),
    .inject_double        (mutant_inject_double),
    .buffer_inject_bit0   (mutant_buffer_inject_bit0),
    .buffer_inject_bit1   (mutant_buffer_inject_bit1),
    .buffer_inject_double (mutant_buffer_inject_double),
    .queue_corrected      (queue_corrected),
    .buffer_corrected     (buffer_corrected),
    .ras_hard_error       (mutant_ras_hard_error),
    .ras_retry            (mutant_ras_retry),
    .ras_ecc_corrected    (mutant_ras_ecc_corrected)
  );

  // Scan shift opens every gate, which is outside functional mode.
  always_comb begin
    assume (!scan_en);
  end

  // SERIALIZATION
  // A CONFIG holds every younger packet in S2 until its own commit, so the
  // next commit comes six or more cycles later and the completion buffer is
  // never written in the second cycle after a CONFIG's commit.
  logic config_commit_last;
  logic config_commit_before;

  always_ff @(posedge clk) begin
    config_commit_last <= config_commit;
    config_commit_before <= config_commit_last;
  end

  always_comb begin
    if (SERIAL) begin
      assume (!(config_commit_before && buffer_write));
    end
  end

  // PROPERTIES
  // The buffer's bit numbers may differ, but never while they strike a word.
  always_comb begin
    assert (mutant_commit == commit);
    assert (mutant_commit_word == commit_word);
    assert (mutant_checkpoint_en == checkpoint_en);
    assert (mutant_flush == flush);
    assert (mutant_stop == stop);
    assert (mutant_discard == discard);
    assert (mutant_config_commit == config_commit);
    assert (mutant_default_rmode == default_rmode);
    assert (mutant_gate_a == gate_a);
    assert (mutant_gate_b == gate_b);
    assert (mutant_gate_ldb == gate_ldb);
    assert (mutant_queue_inject_armed == queue_inject_armed);
    assert (mutant_buffer_inject_armed == buffer_inject_armed);
    assert (mutant_inject_bit0 == inject_bit0);
    assert (mutant_inject_bit1 == inject_bit1);
    assert (mutant_inject_double == inject_double);
    assert (mutant_ras_hard_error == ras_hard_error);
    assert (mutant_ras_retry == ras_retry);
    assert (mutant_ras_ecc_corrected == ras_ecc_corrected);
    if (buffer_inject_armed && buffer_write) begin
      assert (mutant_buffer_inject_bit0 == buffer_inject_bit0);
      assert (mutant_buffer_inject_bit1 == buffer_inject_bit1);
      assert (mutant_buffer_inject_double == buffer_inject_double);
    end
  end

endmodule
