module links_feed_word_with_start
  import akaroa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start,
  input  logic                 word_valid,
  input  logic [1:0]           word_chunk,
  input  logic [LANE_BITS-1:0] word_lane,
  output logic                 holds
);

  logic waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (word_valid) begin
      waiting <= 1'b0;
    end else if (start) begin
      waiting <= 1'b1;
    end
  end

  assign holds = !(word_valid && (start || waiting) && (word_chunk != '0 || word_lane != '0));

endmodule
