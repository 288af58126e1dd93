// Bench watch for a completion-buffer write in the second cycle after a CONFIG's commit.
module serial_watch (
  input logic clk,
  input logic rst,
  input logic config_commit,
  input logic buffer_write
);

  logic config_commit_last;
  logic config_commit_before;
  int   commits = 0;
  int   misses = 0;

  always_ff @(posedge clk) begin
    config_commit_last <= config_commit & ~rst;
    config_commit_before <= config_commit_last;
    if (config_commit & ~rst) begin
      commits <= commits + 1;
    end
    if (config_commit_before & buffer_write) begin
      misses <= misses + 1;
      $display("SERIAL FAIL %0t: the completion buffer is written in the second cycle after a CONFIG's commit", $time);
    end
  end

  final begin
    $display("serial watch: %0d CONFIG commits, %0d completion-buffer writes in the second cycle after one", commits, misses);
  end

endmodule

bind dfu serial_watch u_serial_watch (
  .clk           (clk),
  .rst           (rst),
  .config_commit (config_commit),
  .buffer_write  (buffer_write)
);
