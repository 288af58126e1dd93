// Duplicated-and-compared decimal floating-point unit with operation retry.
module dfu #(
  parameter int MUL_DIGITS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  // issue port
  input  logic         iss_valid,
  input  logic [111:0] iss_data,
  output logic         iss_ready,
  // completion port
  output logic         cpl_valid,
  output logic [87:0]  cpl_data,
  input  logic         cpl_ready,
  // RAS
  output logic         ras_hard_error,
  output logic         ras_retry,
  output logic         ras_ecc_corrected,
  // load-data pass-through
  input  logic         ldb_in_valid,
  input  logic [287:0] ldb_in_data,
  output logic         ldb_out_valid,
  output logic [287:0] ldb_out_data,
  // scan
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,    // read only by the chains stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  import dfu_pkg::*;

  // RESET
  logic rst_early;
  logic rst;

  dfu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_early (rst_early),
    .rst       (rst)
  );

  // CONTROL NETS
  logic        flush;
  logic        stop;
  logic        discard;
  logic        commit;
  logic [87:0] commit_word;
  logic        checkpoint_en;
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
  logic        queue_write;
  logic        buffer_write;
  logic        queue_corrected;
  logic        buffer_corrected;
  logic        credit_return;

  // S2 HAND-OFF
  logic        s2_go;
  logic [3:0]  s2_op;
  logic [2:0]  s2_rmode;
  logic [3:0]  s2_dst;
  logic [63:0] s2_a;
  logic [63:0] s2_b;
  side_t       s2_side;
  logic [3:0]  read_a_index;
  logic [3:0]  read_b_index;
  logic [63:0] read_a_data;
  logic [63:0] read_b_data;

  // COPY A OUTPUTS
  logic        a_s3_ready;
  logic [15:0] a_pending;
  logic        a_empty;
  logic        a_fpr_we;
  logic [15:0] a_fpr_wsel;
  logic [63:0] a_fpr_wdata;
  logic        a_valid;
  logic [63:0] a_result;
  logic [1:0]  a_cc;
  logic [3:0]  a_flags;
  logic        a_wen;
  logic [3:0]  a_op;
  logic [15:0] a_dst_sel;
  side_t       a_side;

  // COPY B OUTPUTS
  // Copy B's FPR write and destination outputs are left open. Its checked word
  // and valid bit are compared against copy A.
  logic        b_s3_ready;
  logic [15:0] b_pending;
  logic        b_empty;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        b_fpr_we;
  logic [15:0] b_fpr_wsel;
  logic [63:0] b_fpr_wdata;
  logic [15:0] b_dst_sel;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        b_valid;
  logic [63:0] b_result;
  logic [1:0]  b_cc;
  logic [3:0]  b_flags;
  logic        b_wen;
  logic [3:0]  b_op;
  side_t       b_side;

  // S3 HANDSHAKE OF BOTH COPIES
  // An upset that empties one copy's S3 early would otherwise let the next
  // packet overwrite the other copy's waiting one, and both would drop the
  // same packet unseen. The issue unit waits for both copies, so the copy
  // that lost its packet reaches S8 alone and the checker retries.
  logic        s3_ready;
  logic [15:0] pending;
  logic        empty;

  assign s3_ready = a_s3_ready & b_s3_ready;
  assign pending = a_pending | b_pending;
  assign empty = a_empty & b_empty;

  // ISSUE
  dfu_issue u_issue (
    .clk                (clk),
    .rst                (rst),
    .rst_early          (rst_early),
    .scan_en            (scan_en),
    .iss_valid          (iss_valid),
    .iss_data           (iss_data),
    .iss_ready          (iss_ready),
    .credit_return      (credit_return),
    .flush              (flush),
    .stop               (stop),
    .discard            (discard),
    .commit             (commit),
    .config_commit      (config_commit),
    .default_rmode      (default_rmode),
    .inject_armed       (queue_inject_armed),
    .inject_bit0        (inject_bit0),
    .inject_bit1        (inject_bit1),
    .inject_double      (inject_double),
    .queue_write        (queue_write),
    .ecc_corrected      (queue_corrected),
    .read_a_index       (read_a_index),
    .read_b_index       (read_b_index),
    .read_a_data        (read_a_data),
    .read_b_data        (read_b_data),
    .s2_go              (s2_go),
    .s3_ready           (s3_ready),
    .pending            (pending),
    .empty              (empty),
    .s2_op              (s2_op),
    .s2_rmode           (s2_rmode),
    .s2_dst             (s2_dst),
    .s2_a               (s2_a),
    .s2_b               (s2_b),
    .s2_side            (s2_side)
  );

  // FPR FILE
  dfu_fpr u_fpr (
    .clk             (clk),
    .scan_en         (scan_en),
    .restore         (flush),
    .write_en        (a_fpr_we),
    .write_sel       (a_fpr_wsel),
    .write_data      (a_fpr_wdata),
    .checkpoint_en   (checkpoint_en),
    .checkpoint_sel  (a_dst_sel),
    .checkpoint_data (a_result),
    .read_a_index    (read_a_index),
    .read_a_data     (read_a_data),
    .read_b_index    (read_b_index),
    .read_b_data     (read_b_data)
  );

  // DATAPATH COPIES
  // Both copies see identical inputs, so synthesis would merge them into one
  // if the hierarchy were flattened. The flow must keep these two instances.
  (* keep_hierarchy *)
  dfu_datapath #(
    .MUL_DIGITS (MUL_DIGITS)
  ) u_dp_a (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .flush     (flush),
    .gate_open (gate_a),
    .s2_go     (s2_go),
    .s3_ready  (a_s3_ready),
    .s2_op     (s2_op),
    .s2_rmode  (s2_rmode),
    .s2_dst    (s2_dst),
    .s2_a      (s2_a),
    .s2_b      (s2_b),
    .s2_side   (s2_side),
    .pending   (a_pending),
    .empty     (a_empty),
    .fpr_we    (a_fpr_we),
    .fpr_wsel  (a_fpr_wsel),
    .fpr_wdata (a_fpr_wdata),
    .r_valid   (a_valid),
    .r_result  (a_result),
    .r_cc      (a_cc),
    .r_flags   (a_flags),
    .r_wen     (a_wen),
    .r_op      (a_op),
    .r_dst_sel (a_dst_sel),
    .r_side    (a_side)
  );

  (* keep_hierarchy *)
  dfu_datapath #(
    .MUL_DIGITS (MUL_DIGITS)
  ) u_dp_b (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .flush     (flush),
    .gate_open (gate_b),
    .s2_go     (s2_go),
    .s3_ready  (b_s3_ready),
    .s2_op     (s2_op),
    .s2_rmode  (s2_rmode),
    .s2_dst    (s2_dst),
    .s2_a      (s2_a),
    .s2_b      (s2_b),
    .s2_side   (s2_side),
    .pending   (b_pending),
    .empty     (b_empty),
    .fpr_we    (b_fpr_we),
    .fpr_wsel  (b_fpr_wsel),
    .fpr_wdata (b_fpr_wdata),
    .r_valid   (b_valid),
    .r_result  (b_result),
    .r_cc      (b_cc),
    .r_flags   (b_flags),
    .r_wen     (b_wen),
    .r_op      (b_op),
    .r_dst_sel (b_dst_sel),
    .r_side    (b_side)
  );

  // CHECKER
  dfu_checker u_checker (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .a_valid             (a_valid),
    .a_result            (a_result),
    .a_cc                (a_cc),
    .a_flags             (a_flags),
    .a_wen               (a_wen),
    .a_op                (a_op),
    .a_dst_sel           (a_dst_sel),
    .a_side              (a_side),
    .b_valid             (b_valid),
    .b_result            (b_result),
    .b_cc                (b_cc),
    .b_flags             (b_flags),
    .b_wen               (b_wen),
    .b_op                (b_op),
    .b_dst_sel           (b_dst_sel),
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
    .buffer_inject_bit0  (buffer_inject_bit0),
    .buffer_inject_bit1  (buffer_inject_bit1),
    .buffer_inject_double (buffer_inject_double),
    .queue_corrected     (queue_corrected),
    .buffer_corrected    (buffer_corrected),
    .ras_hard_error      (ras_hard_error),
    .ras_retry           (ras_retry),
    .ras_ecc_corrected   (ras_ecc_corrected)
  );

  // COMPLETION
  dfu_completion u_completion (
    .clk           (clk),
    .rst           (rst),
    .rst_early     (rst_early),
    .scan_en       (scan_en),
    .commit        (commit),
    .commit_word   (commit_word),
    .inject_armed  (buffer_inject_armed),
    .inject_bit0   (buffer_inject_bit0),
    .inject_bit1   (buffer_inject_bit1),
    .inject_double (buffer_inject_double),
    .buffer_write  (buffer_write),
    .cpl_valid     (cpl_valid),
    .cpl_data      (cpl_data),
    .cpl_ready     (cpl_ready),
    .credit_return (credit_return),
    .ecc_corrected (buffer_corrected)
  );

  // LOAD-DATA STAGE
  dfu_load_stage u_load_stage (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .gate_open (gate_ldb),
    .in_valid  (ldb_in_valid),
    .in_data   (ldb_in_data),
    .out_valid (ldb_out_valid),
    .out_data  (ldb_out_data)
  );

  // SCAN
  assign scan_out = 16'd0;

endmodule
