// Buffer ports of one bank and the feeds of its two tiles.
module akaroa_bank_feeder
  import akaroa_pkg::*;
#(
  parameter logic BANK = 1'b0,
  parameter logic U_STAGE = 1'b0,             // U writes arrive through a register stage here
  parameter logic V_STAGE = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // WRITES
  input  logic                  u_write_valid,
  input  logic                  u_write_bank,
  input  logic [7:0]            u_write_address,
  input  logic [31:0]           u_write_data,
  input  logic                  v_write_valid,
  input  logic                  v_write_bank,
  input  logic [7:0]            v_write_address,
  input  logic [31:0]           v_write_data,
  input  logic                  c_write_valid,
  input  logic                  c_write_bank,
  input  logic [7:0]            c_write_address,
  input  logic [31:0]           c_write_data,

  // WRITE PROGRESS OF THE SEGMENT QUEUES
  input  logic                  u_written_valid,
  input  logic [SLICE_BITS-1:0] u_written,
  input  logic                  v_written_valid,
  input  logic [SLICE_BITS-1:0] v_written,
  input  logic                  u_drained,
  input  logic                  v_drained,

  // SLICE STARTS (tile BANK, then tile BANK + 2)
  input  logic [1:0]            start,
  input  logic [SLICE_BITS-1:0] start_slice,
  input  logic [COUNT_BITS-1:0] start_hits,

  // CHUNK REQUESTS
  input  logic [1:0]            u_request,
  input  logic [1:0]            u_request_chunk [2],
  input  logic [0:0]            u_request_bank [2],
  input  logic [1:0]            v_request,
  input  logic [1:0]            v_request_chunk [2],
  input  logic [1:0]            v_request_bank [2],

  // BUFFER PINS
  output logic                  seg_u_enable,
  output logic                  seg_u_write,
  output logic [7:0]            seg_u_address,
  output logic [31:0]           seg_u_write_data,
  output logic                  seg_v_enable,
  output logic                  seg_v_write,
  output logic [7:0]            seg_v_address,
  output logic [31:0]           seg_v_write_data,
  output logic                  col_enable,
  output logic                  col_write,
  output logic [7:0]            col_address,
  output logic [31:0]           col_write_data,

  // FEED TAGS
  output logic [1:0]            feed_u_valid,
  output logic [0:0]            feed_u_bank,
  output logic [LANE_BITS-1:0]  feed_u_lane,
  output logic [1:0]            feed_v_valid,
  output logic [1:0]            feed_v_bank,
  output logic [LANE_BITS-1:0]  feed_v_lane,
  output logic [1:0]            feed_c_valid,
  output logic [5:0]            feed_c_index
);

  // WRITE STAGES
  // An expander in the other row is too far away for its wire and this port's logic to share a
  // cycle, so its writes and write progress are registered again beside the bank.
  logic                  u_valid;
  logic                  u_bank;
  logic [7:0]            u_address;
  logic [31:0]           u_data;
  logic                  u_progress_valid;
  logic [SLICE_BITS-1:0] u_progress;
  logic                  u_progress_drained;
  logic                  v_valid;
  logic                  v_bank;
  logic [7:0]            v_address;
  logic [31:0]           v_data;
  logic                  v_progress_valid;
  logic [SLICE_BITS-1:0] v_progress;
  logic                  v_progress_drained;

  if (U_STAGE) begin : g_u_stage
    akaroa_write_stage u_stage (
      .clk              (clk),
      .rst_n            (rst_n),
      .in_write_valid   (u_write_valid),
      .in_write_bank    (u_write_bank),
      .in_write_address (u_write_address),
      .in_write_data    (u_write_data),
      .in_written_valid (u_written_valid),
      .in_written       (u_written),
      .in_drained       (u_drained),
      .write_valid      (u_valid),
      .write_bank       (u_bank),
      .write_address    (u_address),
      .write_data       (u_data),
      .written_valid    (u_progress_valid),
      .written          (u_progress),
      .drained          (u_progress_drained)
    );
  end else begin : g_u_direct
    assign u_valid = u_write_valid;
    assign u_bank = u_write_bank;
    assign u_address = u_write_address;
    assign u_data = u_write_data;
    assign u_progress_valid = u_written_valid;
    assign u_progress = u_written;
    assign u_progress_drained = u_drained;
  end

  if (V_STAGE) begin : g_v_stage
    akaroa_write_stage u_stage (
      .clk              (clk),
      .rst_n            (rst_n),
      .in_write_valid   (v_write_valid),
      .in_write_bank    (v_write_bank),
      .in_write_address (v_write_address),
      .in_write_data    (v_write_data),
      .in_written_valid (v_written_valid),
      .in_written       (v_written),
      .in_drained       (v_drained),
      .write_valid      (v_valid),
      .write_bank       (v_bank),
      .write_address    (v_address),
      .write_data       (v_data),
      .written_valid    (v_progress_valid),
      .written          (v_progress),
      .drained          (v_progress_drained)
    );
  end else begin : g_v_direct
    assign v_valid = v_write_valid;
    assign v_bank = v_write_bank;
    assign v_address = v_write_address;
    assign v_data = v_write_data;
    assign v_progress_valid = v_written_valid;
    assign v_progress = v_written;
    assign v_progress_drained = v_drained;
  end

  // U SEGMENTS
  akaroa_chunk_reader #(
    .REQUEST_DEPTH (1),
    .BANK_BITS     (1)
  ) u_seg_u_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_valid     (u_valid && (u_bank == BANK)),
    .write_address   (u_address),
    .write_data      (u_data),
    .written_valid   (u_progress_valid),
    .written         (u_progress),
    .drained         (u_progress_drained),
    .start           (start),
    .start_slice     (start_slice),
    .request         (u_request),
    .request_chunk   (u_request_chunk),
    .request_bank    (u_request_bank),
    .sram_enable     (seg_u_enable),
    .sram_write      (seg_u_write),
    .sram_address    (seg_u_address),
    .sram_write_data (seg_u_write_data),
    .feed_valid      (feed_u_valid),
    .feed_bank       (feed_u_bank),
    .feed_lane       (feed_u_lane)
  );

  // V SEGMENTS
  akaroa_chunk_reader #(
    .REQUEST_DEPTH (2),
    .BANK_BITS     (2)
  ) u_seg_v_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_valid     (v_valid && (v_bank == BANK)),
    .write_address   (v_address),
    .write_data      (v_data),
    .written_valid   (v_progress_valid),
    .written         (v_progress),
    .drained         (v_progress_drained),
    .start           (start),
    .start_slice     (start_slice),
    .request         (v_request),
    .request_chunk   (v_request_chunk),
    .request_bank    (v_request_bank),
    .sram_enable     (seg_v_enable),
    .sram_write      (seg_v_write),
    .sram_address    (seg_v_address),
    .sram_write_data (seg_v_write_data),
    .feed_valid      (feed_v_valid),
    .feed_bank       (feed_v_bank),
    .feed_lane       (feed_v_lane)
  );

  // COLLECTION HITS
  akaroa_collection_reader u_col_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .write_valid     (c_write_valid && (c_write_bank == BANK)),
    .write_address   (c_write_address),
    .write_data      (c_write_data),
    .start           (start),
    .start_slot      (start_slice[2:1]),
    .start_hits      (start_hits),
    .sram_enable     (col_enable),
    .sram_write      (col_write),
    .sram_address    (col_address),
    .sram_write_data (col_write_data),
    .feed_valid      (feed_c_valid),
    .feed_index      (feed_c_index)
  );

endmodule
