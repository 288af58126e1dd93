// Unit testbench of one datapath copy against vectors from the reference model.
`timescale 1ns/1ps
module dp_tb;

  import dfu_pkg::*;

  parameter int MUL_DIGITS = 2;

  localparam int ITERATIONS = 16 / MUL_DIGITS;
  localparam int MAX_VECTORS = 1 << 20;

  logic           clk = 1'b0;
  logic           rst;
  logic           flush;
  logic           gate_open;
  logic           s2_go;
  logic           s3_ready;
  logic [3:0]     s2_op;
  logic [2:0]     s2_rmode;
  logic [3:0]     s2_dst;
  logic [63:0]    s2_a;
  logic [63:0]    s2_b;
  side_t          s2_side;
  logic [15:0]    pending;
  logic           empty;
  logic           fpr_we;
  logic [15:0]    fpr_wsel;
  logic [63:0]    fpr_wdata;
  logic           r_valid;
  logic [63:0]    r_result;
  logic [1:0]     r_cc;
  logic [3:0]     r_flags;
  logic           r_wen;
  logic [3:0]     r_op;
  logic [15:0]    r_dst_sel;
  side_t          r_side;

  dfu_datapath #(.MUL_DIGITS(MUL_DIGITS)) dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .flush     (flush),
    .gate_open (gate_open),
    .s2_go     (s2_go),
    .s3_ready  (s3_ready),
    .s2_op     (s2_op),
    .s2_rmode  (s2_rmode),
    .s2_dst    (s2_dst),
    .s2_a      (s2_a),
    .s2_b      (s2_b),
    .s2_side   (s2_side),
    .pending   (pending),
    .empty     (empty),
    .fpr_we    (fpr_we),
    .fpr_wsel  (fpr_wsel),
    .fpr_wdata (fpr_wdata),
    .r_valid   (r_valid),
    .r_result  (r_result),
    .r_cc      (r_cc),
    .r_flags   (r_flags),
    .r_wen     (r_wen),
    .r_op      (r_op),
    .r_dst_sel (r_dst_sel),
    .r_side    (r_side)
  );

  always #0.625 clk = !clk;

  // VECTORS
  logic [3:0]  vector_op [MAX_VECTORS];
  logic [2:0]  vector_rmode [MAX_VECTORS];
  logic [63:0] vector_a [MAX_VECTORS];
  logic [63:0] vector_b [MAX_VECTORS];
  logic [63:0] vector_result [MAX_VECTORS];
  logic [1:0]  vector_cc [MAX_VECTORS];
  logic [3:0]  vector_flags [MAX_VECTORS];
  int          vector_count;

  initial begin
    string path;
    int    handle;
    int    fields;
    int    op;
    int    rmode;
    int    cc;
    int    flags;
    longint unsigned a;
    longint unsigned b;
    longint unsigned result;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    vector_count = 0;
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%x %x %x %x %x %x %x\n", op, rmode, a, b, result, cc, flags);
      if (fields == 7) begin
        vector_op[vector_count] = 4'(op);
        vector_rmode[vector_count] = 3'(rmode);
        vector_a[vector_count] = a;
        vector_b[vector_count] = b;
        vector_result[vector_count] = result;
        vector_cc[vector_count] = 2'(cc);
        vector_flags[vector_count] = 4'(flags);
        vector_count++;
      end else if (fields != -1) begin
        $fatal(1, "unreadable line %0d in %s", vector_count + 1, path);
      end
    end
    $fclose(handle);
    if (vector_count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  end

  // SETTINGS
  int issue_percent = 100;
  int flush_permille = 0;
  int gate_percent = 0;
  int strict_timing = 0;
  int seed = 1;

  initial begin
    void'($value$plusargs("rate=%d", issue_percent));
    void'($value$plusargs("flush=%d", flush_permille));
    void'($value$plusargs("gate=%d", gate_percent));
    void'($value$plusargs("seed=%d", seed));
    strict_timing = $test$plusargs("strict") ? 1 : 0;
    void'($urandom(seed));
  end

  // IN-FLIGHT PACKETS
  int     flight [$];
  int     next_vector;
  int     checked;
  int     dropped;
  int     errors;
  longint cycle;
  longint retire_cycle [MAX_VECTORS];
  logic   last_fpr_we;
  logic [15:0] last_fpr_wsel;
  logic [63:0] last_fpr_wdata;
  logic   last_flush;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic check_result(input int index);
    logic        wen;
    logic [15:0] dst_sel;

    wen = (vector_op[index] == OP_ADD) | (vector_op[index] == OP_SUB) | (vector_op[index] == OP_MUL) | (vector_op[index] == OP_LOAD);
    dst_sel = 16'(1) << (index % 16);
    if ((r_result !== vector_result[index]) || (r_cc !== vector_cc[index]) || (r_flags !== vector_flags[index])) begin
      fail($sformatf("vector %0d op %0d mode %0d a %016x b %016x: got %016x cc %0d flags %x, expected %016x cc %0d flags %x",
                     index, vector_op[index], vector_rmode[index], vector_a[index], vector_b[index],
                     r_result, r_cc, r_flags, vector_result[index], vector_cc[index], vector_flags[index]));
    end
    if ((r_wen !== wen) || (r_op !== vector_op[index]) || (r_dst_sel !== dst_sel) || (r_side.tag !== 16'(index))) begin
      fail($sformatf("vector %0d: side fields wrong (wen %b op %0d dst %04x tag %0d)", index, r_wen, r_op, r_dst_sel, r_side.tag));
    end
    if ((last_fpr_we !== wen) || (wen && ((last_fpr_wsel !== dst_sel) || (last_fpr_wdata !== r_result)))) begin
      fail($sformatf("vector %0d: FPR write does not match the result register", index));
    end
  endtask

  // Spacing of results with every packet issued as soon as S3 is ready
  task automatic check_spacing(input int index);
    longint expected;

    if (index == 0) begin
      return;
    end
    if (vector_op[index] != OP_MUL) begin
      expected = 1;
    end else if (vector_op[index - 1] == OP_MUL) begin
      expected = ITERATIONS;
    end else begin
      expected = ITERATIONS + 1;
    end
    if (retire_cycle[index] - retire_cycle[index - 1] != expected) begin
      fail($sformatf("vector %0d (op %0d) retired %0d cycles after the one before, expected %0d",
                     index, vector_op[index], retire_cycle[index] - retire_cycle[index - 1], expected));
    end
  endtask

  // STIMULUS AND CHECKS
  initial begin
    logic [15:0] expected_pending;
    int          index;
    logic        issue;

    rst = 1'b1;
    flush = 1'b0;
    gate_open = 1'b0;
    s2_go = 1'b0;
    s2_op = '0;
    s2_rmode = '0;
    s2_dst = '0;
    s2_a = '0;
    s2_b = '0;
    s2_side = '0;
    next_vector = 0;
    checked = 0;
    dropped = 0;
    errors = 0;
    cycle = 0;
    last_fpr_we = 1'b0;
    last_flush = 1'b0;
    repeat (3) @(negedge clk);
    rst = 1'b0;

    while ((next_vector < vector_count) || (flight.size() != 0)) begin
      @(negedge clk);
      cycle++;

      // A flush in the cycle just ended drops everything not yet in the result register
      if (flush) begin
        dropped += flight.size();
        flight.delete();
      end

      // Retire and compare
      if (r_valid) begin
        if (flight.size() == 0) begin
          fail("result register valid with nothing in flight");
        end else begin
          index = flight.pop_front();
          retire_cycle[index] = cycle;
          check_result(index);
          if (strict_timing != 0) begin
            check_spacing(index);
          end
          checked++;
        end
      end else if (last_fpr_we && !last_flush) begin
        fail("FPR written without a result in the next cycle");
      end

      // Scoreboard view
      expected_pending = 16'h0;
      foreach (flight[position]) begin
        index = flight[position];
        if ((vector_op[index] == OP_ADD) | (vector_op[index] == OP_SUB) | (vector_op[index] == OP_MUL) | (vector_op[index] == OP_LOAD)) begin
          expected_pending = expected_pending | (16'(1) << (index % 16));
        end
      end
      if (pending !== expected_pending) begin
        fail($sformatf("pending %04x, expected %04x", pending, expected_pending));
      end
      if (empty !== ((flight.size() == 0) && !r_valid)) begin
        fail($sformatf("empty %b with %0d packets in flight", empty, flight.size()));
      end


      // Drive the next cycle
      flush = (flush_permille != 0) && (($urandom % 1000) < flush_permille);
      gate_open = (gate_percent != 0) && (($urandom % 100) < gate_percent);
      issue = (next_vector < vector_count) && s3_ready && !flush && (($urandom % 100) < issue_percent);
      s2_go = issue;
      if (issue) begin
        s2_op = vector_op[next_vector];
        s2_rmode = vector_rmode[next_vector];
        s2_dst = 4'(next_vector % 16);
        s2_a = vector_a[next_vector];
        s2_b = vector_b[next_vector];
        s2_side = '{poison: 1'b0, discard: 1'b0, tag: 16'(next_vector)};
        flight.push_back(next_vector);
        next_vector++;
      end else begin
        s2_op = 4'($urandom);
        s2_a = {$urandom, $urandom};
        s2_b = {$urandom, $urandom};
      end

      // The FPR write port sees this cycle's flush
      #0.1;
      last_fpr_we = fpr_we;
      last_fpr_wsel = fpr_wsel;
      last_fpr_wdata = fpr_wdata;
      last_flush = flush;

      if (cycle > 64'd50_000_000) begin
        $fatal(1, "watchdog expired");
      end
    end

    repeat (2) @(negedge clk);
    if (!empty) begin
      fail("not empty after the last result");
    end
    $display("%0d vectors, %0d checked, %0d dropped by flush, %0d cycles", vector_count, checked, dropped, cycle);
    $display("%0d passed, %0d failed", checked - errors, errors);
    if ((errors != 0) || (checked == 0)) begin
      $fatal(1, "datapath bench failed");
    end
    $finish;
  end

endmodule
