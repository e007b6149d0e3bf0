module akaroa_links_feed_check
  import akaroa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 word_valid,
  input  logic [1:0]           word_chunk,
  input  logic [LANE_BITS-1:0] word_lane
);

  logic holds;

  akaroa_links_feed_rule u_rule (.*);

  // The run stops at the first break, because the bench's own count of failures cannot be reached
  // from here and its last line would still read BENCH PASS.
  always @(negedge clk) begin
    if (!holds) begin
      $display("BENCH FAIL at %0t: feed rule of %m broken (start %0b, word lane %0d of chunk %0d)", $realtime,
               start, word_lane, word_chunk);
      $stop;
    end
  end

endmodule

bind akaroa_segment_links akaroa_links_feed_check u_feed_check (.*);
