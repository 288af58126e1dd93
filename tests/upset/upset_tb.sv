`timescale 1ns/1ps

module upset_tb;

  import dfu_pkg::*;

  localparam int ITERATIONS      = 16 / 2;   // multiplier iterations at the shipped MUL_DIGITS
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int ERROR_LIMIT     = 10;
  localparam int WINDOW_CYCLES   = 80;       // from an upset to the check of the packet it hit
  localparam int PLACE_CYCLES    = 400;      // search for a live target before giving up on one
  localparam int PLACE_LIMIT     = 20;       // upsets of one kind in one copy that may all be masked
  localparam int RESET_CYCLES    = 5;

  // FAULT KINDS
  localparam int F_OPERAND      = 0;   // S3 operand register, coefficient bit
  localparam int F_ALIGNED      = 1;   // S5 aligned operand
  localparam int F_COEFFICIENT  = 2;   // S7 rounded coefficient
  localparam int F_RESULT       = 3;   // result register
  localparam int F_PRODUCT      = 4;   // P2 product
  localparam int F_MULTIPLICAND = 5;   // multiplier operand register
  localparam int F_S4_VALID     = 6;
  localparam int F_S6_VALID     = 7;
  localparam int F_P1_VALID     = 8;
  localparam int F_R_VALID      = 9;
  localparam int F_ITERATION    = 10;  // multiplier iteration counter, bumped by one
  localparam int F_TAG          = 11;  // result register side information
  localparam int F_DESTINATION  = 12;  // result register one-hot destination
  localparam int F_OPCODE       = 13;  // result register opcode
  localparam int KINDS          = 14;

  function automatic string kind_name(int kind);
    case (kind)
      F_OPERAND:      return "s3_a";
      F_ALIGNED:      return "s5_x";
      F_COEFFICIENT:  return "s7_coefficient";
      F_RESULT:       return "r_result";
      F_PRODUCT:      return "p2_product";
      F_MULTIPLICAND: return "u_mul.multiplicand_q";
      F_S4_VALID:     return "s4_valid";
      F_S6_VALID:     return "s6_valid";
      F_P1_VALID:     return "p1_valid";
      F_R_VALID:      return "r_valid";
      F_ITERATION:    return "u_mul.iteration";
      F_TAG:          return "r_side.tag";
      F_DESTINATION:  return "r_dst_sel";
      F_OPCODE:       return "r_op";
      default:        return "?";
    endcase
  endfunction

  // Bits that can be hit: the coefficient field of an operand, every bit elsewhere
  function automatic int kind_width(int kind);
    case (kind)
      F_OPERAND:                 return 50;
      F_PRODUCT:                 return 128;
      F_TAG, F_DESTINATION:      return 16;
      F_OPCODE:                  return 4;
      F_S4_VALID, F_S6_VALID, F_P1_VALID, F_R_VALID, F_ITERATION: return 1;
      default:                   return 64;
    endcase
  endfunction

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         iss_valid;
  logic [111:0] iss_data;
  wire          iss_ready;
  wire          cpl_valid;
  wire  [87:0]  cpl_data;
  logic         cpl_ready;
  wire          ras_hard_error;
  wire          ras_retry;
  wire          ras_ecc_corrected;
  logic         ldb_in_valid;
  logic [287:0] ldb_in_data;
  wire          ldb_out_valid;
  wire  [287:0] ldb_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  dfu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .iss_valid         (iss_valid),
    .iss_data          (iss_data),
    .iss_ready         (iss_ready),
    .cpl_valid         (cpl_valid),
    .cpl_data          (cpl_data),
    .cpl_ready         (cpl_ready),
    .ras_hard_error    (ras_hard_error),
    .ras_retry         (ras_retry),
    .ras_ecc_corrected (ras_ecc_corrected),
    .ldb_in_valid      (ldb_in_valid),
    .ldb_in_data       (ldb_in_data),
    .ldb_out_valid     (ldb_out_valid),
    .ldb_out_data      (ldb_out_data),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // RUN SETTINGS
  real   period_ns;
  string case_path;
  string fault_set;     // datapath, or one field of side information
  int    seed;
  int    spacing;       // cycles between one upset's check and the next upset
  int    errors;
  longint cycle;

  task automatic fail(string text);
    errors++;
    $display("UPSET FAIL cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("UPSET FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  // CASE FILE
  byte          directive_kind [$];
  logic [111:0] directive_value [$];
  logic [87:0]  expected [$];
  int           packet_count;

  task automatic load_cases();
    int           fd;
    int           line_number;
    string        line;
    logic [111:0] value;
    int           gap;

    fd = $fopen(case_path, "r");
    if (fd == 0) begin
      $display("UPSET FAIL cannot open %s", case_path);
      $finish;
    end
    line_number = 0;
    packet_count = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      case (line[0])
        "P": begin
          if ($sscanf(line, "P %h", value) != 1) fail($sformatf("%s:%0d: unreadable packet", case_path, line_number));
          directive_kind.push_back("P");
          directive_value.push_back(value);
          packet_count++;
        end
        "C": begin
          if ($sscanf(line, "C %h", value) != 1) fail($sformatf("%s:%0d: unreadable completion", case_path, line_number));
          expected.push_back(value[87:0]);
        end
        "G": begin
          if ($sscanf(line, "G %d", gap) != 1) fail($sformatf("%s:%0d: unreadable gap", case_path, line_number));
          directive_kind.push_back("G");
          directive_value.push_back(gap);
        end
        "W", "R": begin
          directive_kind.push_back(line[0]);
          directive_value.push_back('0);
        end
        // The totals count no upsets of this bench, so they are left to the sign-off bench.
        "T": ;
        default: fail($sformatf("%s:%0d: directive '%s' is not handled here", case_path, line_number, line));
      endcase
    end
    $fclose(fd);
    if (packet_count == 0 || packet_count != expected.size()) begin
      fail($sformatf("%s: %0d packets and %0d completions", case_path, packet_count, expected.size()));
    end
  endtask

  // TRAFFIC STATE
  int  accepted;
  int  returned;
  int  idle_cycles;
  bit  in_reset;
  bit  traffic_done;

  // TRANSFERS
  always @(posedge clk) begin
    if (!in_reset && rst_n) begin
      if (iss_valid && iss_ready) accepted <= accepted + 1;
      if (cpl_valid && cpl_ready) begin
        if (returned >= expected.size()) begin
          fail($sformatf("completion %0d beyond the case file: %h", returned, cpl_data));
        end else if (cpl_data !== expected[returned]) begin
          fail($sformatf("completion %0d is %h, expected %h", returned, cpl_data, expected[returned]));
        end
        returned <= returned + 1;
      end
    end
  end

  // ISSUE
  task automatic reset_unit();
    in_reset = 1'b1;
    iss_valid = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    while (!iss_ready) @(negedge clk);
    in_reset = 1'b0;
  endtask

  task automatic run_traffic();
    int index;
    int gap;
    index = 0;
    while (index < directive_kind.size()) begin
      case (directive_kind[index])
        "P": begin
          iss_valid = 1'b1;
          iss_data = directive_value[index];
          @(posedge clk);
          while (!iss_ready) @(posedge clk);
          @(negedge clk);
          iss_valid = 1'b0;
          iss_data = '0;
        end
        "G": begin
          gap = directive_value[index];
          repeat (gap) @(negedge clk);
        end
        "W": begin
          while (returned < accepted) @(negedge clk);
        end
        "R": begin
          while (returned < accepted) @(negedge clk);
          reset_unit();
        end
      endcase
      index++;
    end
    while (returned < accepted) @(negedge clk);
    traffic_done = 1'b1;
  endtask

  // CHECK MONITOR
  // The bench forms its own S8 compare from the two result registers, so it
  // knows which upsets reached the check and must have started a retry.
  int      mismatches;
  int      retries;
  longint  last_mismatch;
  bit      mismatch_due;

  always @(negedge clk) begin
    logic [108:0] checked_a;
    logic [108:0] checked_b;
    bit           mismatch;
    cycle++;
    if (rst_n && !in_reset) begin
      checked_a = {dut.a_op, dut.a_dst_sel, dut.a_side, dut.a_wen, dut.a_flags, dut.a_cc, dut.a_result};
      checked_b = {dut.b_op, dut.b_dst_sel, dut.b_side, dut.b_wen, dut.b_flags, dut.b_cc, dut.b_result};
      mismatch = (dut.a_valid || dut.b_valid) && !dut.flush && !dut.stop
                 && ((dut.a_valid != dut.b_valid) || (dut.a_valid && checked_a !== checked_b));
      if (mismatch_due && !ras_retry) fail("a mismatch at the check gave no ras_retry pulse");
      if (ras_retry && !mismatch_due) fail("ras_retry pulsed with no mismatch at the check");
      if (ras_retry) retries++;
      if (ras_hard_error) fail("ras_hard_error rose");
      if (mismatch) begin
        mismatches++;
        last_mismatch = cycle;
      end
      mismatch_due = mismatch;
      if (cpl_valid || accepted != returned) idle_cycles = (cpl_valid && cpl_ready) ? 0 : idle_cycles + 1;
      else idle_cycles = 0;
      if (idle_cycles > WATCHDOG_CYCLES) begin
        fail($sformatf("no completion for %0d cycles, %0d accepted, %0d returned", idle_cycles, accepted, returned));
        $finish;
      end
    end else begin
      mismatch_due = 1'b0;
    end
    cpl_ready = ($urandom % 10) != 0;
  end

  // UPSETS
  logic [63:0]  word64;
  logic [127:0] word128;
  logic [15:0]  word16;
  logic [3:0]   word4;
  side_t        side;

  // One task for each copy, as the paths into the copy are fixed names.
  `define UPSET_TASK(NAME, DP) \
  task automatic NAME(input int kind, input int position, output bit placed); \
    placed = 1'b0; \
    case (kind) \
      F_OPERAND: if (DP.s3_valid && DP.s3_op <= OP_CMP) begin \
        word64 = DP.s3_a ^ (64'd1 << position); \
        force DP.s3_a = word64; release DP.s3_a; placed = 1'b1; \
      end \
      F_ALIGNED: if (DP.s5_valid) begin \
        word64 = DP.s5_x ^ (64'd1 << position); \
        force DP.s5_x = word64; release DP.s5_x; placed = 1'b1; \
      end \
      F_COEFFICIENT: if (DP.s7_valid) begin \
        word64 = DP.s7_coefficient ^ (64'd1 << position); \
        force DP.s7_coefficient = word64; release DP.s7_coefficient; placed = 1'b1; \
      end \
      F_RESULT: if (DP.r_valid) begin \
        word64 = DP.r_result ^ (64'd1 << position); \
        force DP.r_result = word64; release DP.r_result; placed = 1'b1; \
      end \
      F_PRODUCT: if (DP.p2_valid) begin \
        word128 = DP.p2_product ^ (128'd1 << position); \
        force DP.p2_product = word128; release DP.p2_product; placed = 1'b1; \
      end \
      F_MULTIPLICAND: if (DP.mul_busy) begin \
        word64 = DP.u_mul.multiplicand_q ^ (64'd1 << position); \
        force DP.u_mul.multiplicand_q = word64; release DP.u_mul.multiplicand_q; placed = 1'b1; \
      end \
      F_S4_VALID: if (DP.s4_valid) begin \
        force DP.s4_valid = 1'b0; release DP.s4_valid; placed = 1'b1; \
      end \
      F_S6_VALID: if (DP.s6_valid) begin \
        force DP.s6_valid = 1'b0; release DP.s6_valid; placed = 1'b1; \
      end \
      F_P1_VALID: if (DP.p1_valid) begin \
        force DP.p1_valid = 1'b0; release DP.p1_valid; placed = 1'b1; \
      end \
      F_R_VALID: if (DP.r_valid) begin \
        force DP.r_valid = 1'b0; release DP.r_valid; placed = 1'b1; \
      end \
      F_ITERATION: if (DP.mul_busy && DP.u_mul.iteration < ITERATIONS - 2) begin \
        word4 = DP.u_mul.iteration + 4'd1; \
        force DP.u_mul.iteration = word4; release DP.u_mul.iteration; placed = 1'b1; \
      end \
      F_TAG: if (DP.r_valid) begin \
        side = DP.r_side; side.tag = side.tag ^ (16'd1 << position); \
        force DP.r_side = side; release DP.r_side; placed = 1'b1; \
      end \
      F_DESTINATION: if (DP.r_valid && DP.r_wen) begin \
        word16 = DP.r_dst_sel ^ (16'd1 << position); \
        force DP.r_dst_sel = word16; release DP.r_dst_sel; placed = 1'b1; \
      end \
      F_OPCODE: if (DP.r_valid) begin \
        word4 = DP.r_op ^ (4'd1 << position); \
        force DP.r_op = word4; release DP.r_op; placed = 1'b1; \
      end \
    endcase \
  endtask

  `UPSET_TASK(upset_a, dut.u_dp_a)
  `UPSET_TASK(upset_b, dut.u_dp_b)

  int placed_count [KINDS][2];
  int effective_count [KINDS][2];
  int skipped;

  function automatic bit kind_in_set(int kind);
    case (fault_set)
      "tag":         return kind == F_TAG;
      "destination": return kind == F_DESTINATION;
      "opcode":      return kind == F_OPCODE;
      default:       return kind < F_TAG;
    endcase
  endfunction

  // After one full round, kinds that have not yet reached the check in a copy go first.
  task automatic pick_unreached(inout int kind, inout int copy);
    bit round_done;
    if (fault_set != "datapath") return;
    round_done = 1'b1;
    for (int k = 0; k < KINDS; k++) begin
      if (kind_in_set(k) && (placed_count[k][0] == 0 || placed_count[k][1] == 0)) round_done = 1'b0;
    end
    if (!round_done) return;
    for (int k = 0; k < KINDS; k++) begin
      for (int c = 0; c < 2; c++) begin
        if (kind_in_set(k) && effective_count[k][c] == 0 && placed_count[k][c] < PLACE_LIMIT) begin
          kind = k;
          copy = c;
          return;
        end
      end
    end
  endtask

  // Upsets land just after a clock edge, while the register holds a live value.
  task automatic place_upset(int kind, int copy, int position, int window);
    int     waited;
    bit     placed;
    longint placed_cycle;
    placed = 1'b0;
    waited = 0;
    while (!placed && !traffic_done && waited < PLACE_CYCLES) begin
      @(posedge clk);
      #(0.1 * period_ns);
      if (rst_n && !in_reset && !dut.flush) begin
        if (copy == 0) upset_a(kind, position, placed);
        else upset_b(kind, position, placed);
      end
      waited++;
    end
    if (!placed) begin
      if (!traffic_done) skipped++;
      return;
    end
    placed_cycle = cycle;
    placed_count[kind][copy]++;
    while (last_mismatch <= placed_cycle && cycle < placed_cycle + window) @(negedge clk);
    if (last_mismatch > placed_cycle) effective_count[kind][copy]++;
    $display("upset %-22s copy %s bit %3d at cycle %0d: %s", kind_name(kind), copy ? "B" : "A",
             position, placed_cycle, (last_mismatch > placed_cycle) ? "mismatch" : "no mismatch");
  endtask

  // Kinds and copies take turns, and the bit and the moment are random.
  task automatic run_upsets();
    int kind;
    int copy;
    kind = 0;
    copy = 0;
    repeat (20) @(negedge clk);
    while (!traffic_done) begin
      repeat (spacing + $urandom % spacing) @(negedge clk);
      while (!kind_in_set(kind)) kind = (kind + 1) % KINDS;
      pick_unreached(kind, copy);
      if (kind < F_TAG) begin
        place_upset(kind, copy, $urandom % kind_width(kind), WINDOW_CYCLES);
      end else begin
        // Side information never reaches the compare. A retry right after it
        // restores the FPRs from the checkpoint, which brings out a checkpoint
        // written to the wrong register.
        place_upset(kind, copy, $urandom % kind_width(kind), 2);
        place_upset(F_R_VALID, 0, 0, WINDOW_CYCLES);
      end
      if (copy == 1) kind = (kind + 1) % KINDS;
      copy = 1 - copy;
    end
  endtask

  // SETUP
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    if (!$value$plusargs("cases=%s", case_path)) case_path = "tests/cases/random_arith.txt";
    if (!$value$plusargs("faults=%s", fault_set)) fault_set = "datapath";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("spacing=%d", spacing)) spacing = 30;
    if (fault_set != "datapath" && fault_set != "tag" && fault_set != "destination" && fault_set != "opcode") begin
      $display("UPSET FAIL unknown +faults=%s", fault_set);
      $finish;
    end
    $display("upset run: %s, faults %s, seed %0d", case_path, fault_set, seed);
    void'($urandom(seed));

    errors = 0;
    cycle = 0;
    accepted = 0;
    returned = 0;
    idle_cycles = 0;
    mismatches = 0;
    retries = 0;
    last_mismatch = -1;
    mismatch_due = 1'b0;
    skipped = 0;
    traffic_done = 1'b0;
    in_reset = 1'b1;
    clk = 1'b0;
    rst_n = 1'b1;
    iss_valid = 1'b0;
    iss_data = '0;
    cpl_ready = 1'b1;
    ldb_in_valid = 1'b0;
    ldb_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int kind = 0; kind < KINDS; kind++) begin
      for (int copy = 0; copy < 2; copy++) begin
        placed_count[kind][copy] = 0;
        effective_count[kind][copy] = 0;
      end
    end
    load_cases();

    fork
      forever begin
        #(0.5 * period_ns);
        clk = ~clk;
      end
    join_none

    repeat (3) @(negedge clk);
    reset_unit();
    fork
      run_traffic();
      run_upsets();
    join
    report();
    $finish;
  end

  // VERDICT
  task automatic report();
    int placed_total;
    int effective_total;
    placed_total = 0;
    effective_total = 0;
    for (int kind = 0; kind < KINDS; kind++) begin
      if (!kind_in_set(kind) && !(fault_set != "datapath" && kind == F_R_VALID)) continue;
      for (int copy = 0; copy < 2; copy++) begin
        $display("  %-22s copy %s: %0d placed, %0d reached the check", kind_name(kind), copy ? "B" : "A",
                 placed_count[kind][copy], effective_count[kind][copy]);
        placed_total += placed_count[kind][copy];
        effective_total += effective_count[kind][copy];
        // Side information never reaches the compare, so only the completions judge it.
        if (fault_set == "datapath" && effective_count[kind][copy] == 0) begin
          fail($sformatf("no upset of %s in copy %s reached the check", kind_name(kind), copy ? "B" : "A"));
        end
      end
    end
    if (returned != packet_count) fail($sformatf("%0d of %0d completions returned", returned, packet_count));
    if (retries != mismatches) fail($sformatf("%0d retries for %0d mismatches", retries, mismatches));
    if (mismatches < effective_total) fail($sformatf("%0d mismatches for %0d effective upsets", mismatches, effective_total));
    $display("upset run: %0d upsets placed, %0d reached the check, %0d masked, %0d not placed, %0d retries, %0d completions checked",
             placed_total, effective_total, placed_total - effective_total, skipped, retries, returned);
    if (errors == 0) $display("UPSET PASS");
    else $display("UPSET FAIL %0d errors", errors);
  endtask

endmodule
