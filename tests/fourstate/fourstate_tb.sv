`timescale 1ns/1ps

module fourstate_tb;

  localparam int RESET_CYCLES = 4;     // minimum length of rst_n low
  localparam int READY_EDGE   = 12;    // iss_ready must be high from here on an idle unit
  localparam int ERROR_LIMIT  = 20;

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
  string inputs_mode;   // x or random
  string scan_mode;     // x, random or low
  int    seed;
  int    idle_cycles;
  int    errors;

  // Edges counted from the first one at which the synchronizer samples rst_n low
  int  edge_number;
  bit  counting;
  bit  idle;
  bit  unknown_at_start;

  function automatic logic [31:0] noise_word();
    if (inputs_mode == "x") return 'x;
    return $urandom;
  endfunction

  function automatic logic noise_bit(string mode);
    if (mode == "x") return 1'bx;
    if (mode == "low") return 1'b0;
    return $urandom % 2;
  endfunction

  task automatic drive_noise();
    for (int i = 0; i < 4; i++) iss_data[i*32 +: 32] = noise_word();
    for (int i = 0; i < 9; i++) ldb_in_data[i*32 +: 32] = noise_word();
    scan_in = noise_word();
    cpl_ready = noise_bit(inputs_mode);
    if (!idle) begin
      iss_valid = noise_bit(inputs_mode);
      ldb_in_valid = noise_bit(inputs_mode);
      scan_en = noise_bit(scan_mode);
    end else begin
      iss_valid = 1'b0;
      ldb_in_valid = 1'b0;
      scan_en = 1'b0;
    end
  endtask

  task automatic fail(string text);
    errors++;
    $display("FOURSTATE FAIL edge %0d: %s", edge_number, text);
    if (errors >= ERROR_LIMIT) begin
      $display("FOURSTATE FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endtask

  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) fail($sformatf("%s is %b", name, value));
  endtask

  task automatic expect_value(string name, logic value, logic wanted);
    if (value !== wanted) fail($sformatf("%s is %b, expected %b", name, value, wanted));
  endtask

  // CHECKS, IN THE MIDDLE OF EACH CYCLE
  // Edge 3 sets the second synchronizer stage, which clears the handshake
  // outputs. Edge 4 is the first at which the internal reset clears a register.
  // rst_n rises after edge 4, so the internal reset ends at edge 7.
  task automatic check_outputs();
    if (edge_number >= 3) begin
      expect_known("iss_ready", iss_ready);
      expect_known("cpl_valid", cpl_valid);
    end
    if (edge_number >= 4) begin
      expect_known("ras_hard_error", ras_hard_error);
      expect_known("ras_retry", ras_retry);
      expect_known("ras_ecc_corrected", ras_ecc_corrected);
      expect_known("ldb_out_valid", ldb_out_valid);
    end
    if (edge_number >= 3 && edge_number <= 7) begin
      expect_value("iss_ready", iss_ready, 1'b0);
      expect_value("cpl_valid", cpl_valid, 1'b0);
    end
    if (edge_number >= 4) begin
      expect_value("ras_hard_error", ras_hard_error, 1'b0);
      expect_value("ras_retry", ras_retry, 1'b0);
      expect_value("ras_ecc_corrected", ras_ecc_corrected, 1'b0);
      expect_value("ldb_out_valid", ldb_out_valid, 1'b0);
    end
    if (edge_number >= 8) begin
      expect_value("cpl_valid", cpl_valid, 1'b0);
    end
    if (edge_number >= READY_EDGE) begin
      expect_value("iss_ready", iss_ready, 1'b1);
    end
  endtask

  always @(posedge clk) begin
    if (counting) edge_number <= edge_number + 1;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    if (!$value$plusargs("inputs=%s", inputs_mode)) inputs_mode = "x";
    if (!$value$plusargs("scan=%s", scan_mode)) scan_mode = "low";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 400;
    if (inputs_mode != "x" && inputs_mode != "random") begin
      $display("FOURSTATE FAIL unknown +inputs=%s", inputs_mode);
      $finish;
    end
    if (scan_mode != "x" && scan_mode != "random" && scan_mode != "low") begin
      $display("FOURSTATE FAIL unknown +scan=%s", scan_mode);
      $finish;
    end
    $display("four-state reset run: inputs %s, scan_en %s, seed %0d, %0d idle cycles",
             inputs_mode, scan_mode, seed, idle_cycles);
    void'($urandom(seed));

    errors = 0;
    edge_number = 0;
    counting = 1'b0;
    idle = 1'b0;
    clk = 1'b0;
    rst_n = 1'b1;
    drive_noise();

    fork
      forever begin
        #(0.5 * period_ns);
        clk = ~clk;
      end
    join_none

    // Power-up with every flop unknown
    unknown_at_start = 1'b0;
    repeat (3 + $urandom % 8) begin
      @(negedge clk);
      if ($isunknown({iss_ready, cpl_valid, ras_hard_error, ras_retry, ras_ecc_corrected, ldb_out_valid})) begin
        unknown_at_start = 1'b1;
      end
      drive_noise();
    end

    // A model that starts its flops at a known value would pass without proving anything.
    if (!unknown_at_start) fail("every control output was known before reset");

    // rst_n changes at falling edges, half a period from the next sampling edge.
    rst_n = 1'b0;
    counting = 1'b1;
    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();
      drive_noise();
    end
    rst_n = 1'b1;

    // Inputs stay noisy until the internal reset has ended at edge 7.
    while (edge_number < 7) begin
      @(negedge clk);
      check_outputs();
      drive_noise();
    end
    idle = 1'b1;
    drive_noise();

    repeat (idle_cycles) begin
      @(negedge clk);
      check_outputs();
      drive_noise();
    end

    if (errors == 0) begin
      $display("checked %0d edges after reset", edge_number);
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
