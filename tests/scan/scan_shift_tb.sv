`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 16;
  localparam int  MARGIN      = 100;   // bits compared on the longest chain
  localparam int  SEARCH      = 64;    // lengths tried either side of a failing chain's
  localparam int  MAX_CYCLES  = 4096;
  localparam real PERIOD_NS   = 10.0;  // shift mode, 100 MHz
  localparam int  ERROR_LIMIT = 12;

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

  // CHAIN TABLE
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int cycles;

  task automatic read_chains();
    string path;
    int    handle;
    int    index;
    int    flops;
    int    polarity;
    int    rows;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL no +chains=FILE given");
    handle = $fopen(path, "r");
    if (handle == 0) $fatal(1, "SCAN FAIL cannot open %s", path);
    foreach (length[i]) length[i] = -1;
    rows = 0;
    while ($fscanf(handle, "%d %d %d\n", index, flops, polarity) == 3) begin
      if (index < 0 || index >= CHAINS || flops < 1 || length[index] >= 0) begin
        $fatal(1, "SCAN FAIL bad row %0d %0d %0d in %s", index, flops, polarity, path);
      end
      length[index] = flops;
      inverted[index] = polarity[0];
      rows++;
    end
    $fclose(handle);
    if (rows != CHAINS) $fatal(1, "SCAN FAIL %s lists %0d chains, expected %0d", path, rows, CHAINS);
    longest = 0;
    foreach (length[i]) if (length[i] > longest) longest = length[i];
  endtask

  // PATTERN
  // Each chain gets its own pseudo-random sequence, so a link into a neighbouring
  // chain or a chain of the wrong length shows as mismatches.
  logic [CHAINS-1:0] pattern [MAX_CYCLES];

  task automatic make_patterns();
    int unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545f491 ^ (chain * 32'h9e3779b9);
      for (int t = 0; t < cycles; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[t][chain] = state[7];
      end
    end
  endtask

  // SHIFT AND COMPARE
  int                compared [CHAINS];
  int                wrong [CHAINS];
  int                errors;
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  task automatic compare_edge(int edge_number);
    int  source;
    bit  expected;
    seen[edge_number] = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      source = edge_number - length[chain] + 1;
      if (source < 0) continue;
      expected = pattern[source][chain] ^ inverted[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        wrong[chain]++;
        errors++;
        if (errors <= ERROR_LIMIT) begin
          $display("SCAN FAIL chain %0d after edge %0d: scan_out is %b, expected %b (bit %0d shifted in)",
                   chain, edge_number, scan_out[chain], expected, source);
        end
      end
    end
  endtask

  // A failing chain is compared again at other lengths, so that the report tells a
  // flop that holds (longer) from one that passes its input straight on (shorter).
  task automatic report_alignment(int chain);
    int best_shift;
    int best_wrong;
    bit best_flip;
    int misses;
    int flipped;
    int source;
    best_shift = 0;
    best_wrong = -1;
    best_flip = 1'b0;
    for (int shift = -SEARCH; shift <= SEARCH; shift++) begin
      misses = 0;
      flipped = 0;
      for (int t = longest - 1 + SEARCH; t < cycles; t++) begin
        source = t - (length[chain] + shift) + 1;
        if (source >= cycles) continue;
        if (seen[t][chain] !== (pattern[source][chain] ^ inverted[chain])) misses++;
        if (seen[t][chain] !== (pattern[source][chain] ^ !inverted[chain])) flipped++;
      end
      if (best_wrong < 0 || misses < best_wrong || flipped < best_wrong) begin
        best_flip = flipped < misses;
        best_wrong = best_flip ? flipped : misses;
        best_shift = shift;
      end
    end
    $display("chain %0d: the closest match is a chain of %0d flops%s, with %0d of %0d bits wrong", chain,
             length[chain] + best_shift, best_flip ? " of the other polarity" : "", best_wrong,
             cycles - longest + 1 - SEARCH);
  endtask

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    rst_n = 1'b1;
    iss_valid = 1'b0;
    iss_data = '0;
    cpl_ready = 1'b0;
    ldb_in_valid = 1'b0;
    ldb_in_data = '0;
    scan_en = 1'b1;
    scan_in = '0;
    errors = 0;
    foreach (compared[i]) begin
      compared[i] = 0;
      wrong[i] = 0;
    end

    read_chains();
    cycles = longest + MARGIN + SEARCH;
    if (cycles > MAX_CYCLES) $fatal(1, "SCAN FAIL a chain of %0d flops is longer than the bench takes", longest);
    make_patterns();
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      if (t > 0) compare_edge(t - 1);
      scan_in = pattern[t];
    end
    @(negedge clk);
    compare_edge(cycles - 1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d wrong", chain, length[chain],
               inverted[chain] ? "inverted" : "true", compared[chain], wrong[chain]);
      if (wrong[chain] > 0) report_alignment(chain);
      if (compared[chain] < MARGIN) begin
        $display("SCAN FAIL chain %0d compared only %0d bits", chain, compared[chain]);
        errors++;
      end
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
