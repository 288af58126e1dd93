// Digit carry lookahead: Kogge-Stone prefix of digit generate and propagate signals.
module dfu_bcd_prefix #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] digit_generate,
  input  logic [WIDTH-1:0] digit_propagate,
  output logic [WIDTH-1:0] group_generate,   // carry out of digit i with no carry into digit 0
  output logic [WIDTH-1:0] group_propagate   // digits 0 to i all propagate
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] level_generate [LEVELS+1];
  logic [WIDTH-1:0] level_propagate [LEVELS+1];

  assign level_generate[0] = digit_generate;
  assign level_propagate[0] = digit_propagate;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;
    for (genvar index = 0; index < WIDTH; index++) begin : g_node
      if (index >= SPAN) begin : g_combine
        assign level_generate[level+1][index] = level_generate[level][index] | (level_propagate[level][index] & level_generate[level][index-SPAN]);
        assign level_propagate[level+1][index] = level_propagate[level][index] & level_propagate[level][index-SPAN];
      end else begin : g_pass
        assign level_generate[level+1][index] = level_generate[level][index];
        assign level_propagate[level+1][index] = level_propagate[level][index];
      end
    end
  end

  assign group_generate = level_generate[LEVELS];
  assign group_propagate = level_propagate[LEVELS];

endmodule
