// Crossing tile: tests the collection hits of a slice against segment pairs and assigns them.
module akaroa_tile
  import akaroa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out,

  input  logic                  cfg_tol,
  input  logic                  slice_start,
  input  logic [SLICE_BITS-1:0] slice_number,
  input  logic [COUNT_BITS-1:0] slice_hits,
  input  logic [COUNT_BITS-1:0] slice_useg,
  input  logic [COUNT_BITS-1:0] slice_vseg,
  output logic                  slice_idle,
  output logic                  slice_done,

  output logic                  feed_u_req,
  output logic [1:0]            feed_u_req_chunk,
  output logic                  feed_u_req_bank,
  output logic                  feed_v_req,
  output logic [1:0]            feed_v_req_chunk,
  output logic [1:0]            feed_v_req_bank,
  input  logic                  feed_u_valid,
  input  logic                  feed_u_bank,
  input  logic [LANE_BITS-1:0]  feed_u_lane,
  input  logic [SEGMENT_BITS-1:0] feed_u_data,
  input  logic                  feed_v_valid,
  input  logic [1:0]            feed_v_bank,
  input  logic [LANE_BITS-1:0]  feed_v_lane,
  input  logic [SEGMENT_BITS-1:0] feed_v_data,
  input  logic                  feed_c_valid,
  input  logic [INDEX_BITS-1:0] feed_c_index,
  input  logic [31:0]           feed_c_data,

  input  logic                  rec_in_valid,
  output logic                  rec_in_ready,
  input  logic [63:0]           rec_in_data,
  output logic                  rec_out_valid,
  input  logic                  rec_out_ready,
  output logic [63:0]           rec_out_data
);

  // Up to four issued hits hold an entry before their outcome is known, so L records can
  // wait without stopping the sweep.
  localparam int RECORD_DEPTH = LANES + 4;
  localparam int POSITIONS = 4 * LANES;
  localparam int PAYLOAD_BITS = 50;
  localparam int ENTRY_BITS = PAYLOAD_BITS + 2;

  // RESET AND SCAN
  logic reset_n;

  akaroa_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  // Chains are stitched after synthesis.
  assign scan_out = 4'b0000;

  // FEED REGISTERS
  logic                    u_word_valid;
  logic                    u_word_bank;
  logic [LANE_BITS-1:0]    u_word_lane;
  logic [SEGMENT_BITS-1:0] u_word;
  logic                    v_word_valid;
  logic [1:0]              v_word_bank;
  logic [LANE_BITS-1:0]    v_word_lane;
  logic [SEGMENT_BITS-1:0] v_word;
  logic                    c_word_valid;
  logic [INDEX_BITS-1:0]   c_word_index;
  logic [31:0]             c_word;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      u_word_valid <= 1'b0;
      v_word_valid <= 1'b0;
      c_word_valid <= 1'b0;
    end else begin
      u_word_valid <= feed_u_valid;
      v_word_valid <= feed_v_valid;
      c_word_valid <= feed_c_valid;
    end
  end

  always_ff @(posedge clk) begin
    u_word_bank <= feed_u_bank;
    u_word_lane <= feed_u_lane;
    u_word <= feed_u_data;
    v_word_bank <= feed_v_bank;
    v_word_lane <= feed_v_lane;
    v_word <= feed_v_data;
    c_word_index <= feed_c_index;
    c_word <= feed_c_data;
  end

  // CONTROL
  logic                           start;
  logic                           tol;
  logic [COUNT_BITS-1:0]          useg;
  logic [COUNT_BITS-1:0]          vseg;
  logic                           tag;
  logic [1:0][SLICE_BITS-1:0]     number;
  logic [1:0][1:0]                u_bank_chunk;
  logic [2:0][1:0]                v_bank_chunk;
  logic                           issue;
  logic [INDEX_BITS-1:0]          issue_index;
  logic                           issue_from_feed;
  logic                           issue_u_bank;
  logic [1:0]                     issue_v_bank;
  logic [1:0]                     issue_u_chunk;
  logic [1:0]                     issue_v_chunk;
  logic                           issue_pass_end;
  logic                           issue_chunk_end;
  logic                           issue_slice_end;
  logic                           end_write;
  logic [4*COUNT_BITS-1:0]        end_counts;
  logic                           record_popped;
  logic                           end_popped;

  logic                           s4_valid;
  logic                           s4_pass_end;
  logic                           s4_chunk_end;
  logic                           s4_slice_end;
  logic                           assigned;

  akaroa_tile_control #(
    .RECORD_DEPTH (RECORD_DEPTH)
  ) u_control (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .slice_start      (slice_start),
    .slice_number     (slice_number),
    .slice_hits       (slice_hits),
    .slice_useg       (slice_useg),
    .slice_vseg       (slice_vseg),
    .cfg_tol          (cfg_tol),
    .slice_idle       (slice_idle),
    .slice_done       (slice_done),
    .feed_u_req       (feed_u_req),
    .feed_u_req_chunk (feed_u_req_chunk),
    .feed_u_req_bank  (feed_u_req_bank),
    .feed_v_req       (feed_v_req),
    .feed_v_req_chunk (feed_v_req_chunk),
    .feed_v_req_bank  (feed_v_req_bank),
    .u_word_valid     (u_word_valid),
    .u_word_bank      (u_word_bank),
    .u_word_lane      (u_word_lane),
    .v_word_valid     (v_word_valid),
    .v_word_bank      (v_word_bank),
    .v_word_lane      (v_word_lane),
    .c_word_valid     (c_word_valid),
    .c_word_index     (c_word_index),
    .retire_valid     (s4_valid),
    .retire_pass_end  (s4_pass_end),
    .retire_chunk_end (s4_chunk_end),
    .retire_slice_end (s4_slice_end),
    .retire_assigned  (assigned),
    .record_popped    (record_popped),
    .end_popped       (end_popped),
    .start            (start),
    .tol              (tol),
    .useg             (useg),
    .vseg             (vseg),
    .tag              (tag),
    .number           (number),
    .u_bank_chunk     (u_bank_chunk),
    .v_bank_chunk     (v_bank_chunk),
    .issue            (issue),
    .issue_index      (issue_index),
    .issue_from_feed  (issue_from_feed),
    .issue_u_bank     (issue_u_bank),
    .issue_v_bank     (issue_v_bank),
    .issue_u_chunk    (issue_u_chunk),
    .issue_v_chunk    (issue_v_chunk),
    .issue_pass_end   (issue_pass_end),
    .issue_chunk_end  (issue_chunk_end),
    .issue_slice_end  (issue_slice_end),
    .end_write        (end_write),
    .end_counts       (end_counts)
  );

  // LANE BANKS
  logic [1:0][LANES-1:0][COORD_BITS-1:0]  u_coord;
  logic [1:0][LANES-1:0]                  u_face;
  logic [1:0][LANES-1:0][CHARGE_BITS-1:0] u_charge;
  logic [2:0][LANES-1:0][COORD_BITS-1:0]  v_coord;
  logic [2:0][LANES-1:0]                  v_face;
  logic [2:0][LANES-1:0][CHARGE_BITS-1:0] v_charge;

  for (genvar bank = 0; bank < 2; bank++) begin : g_u_bank
    akaroa_lane_bank u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .write        (u_word_valid && u_word_bank == 1'(bank)),
      .write_lane   (u_word_lane),
      .write_coord  (u_word[SEG_COORD_LSB +: COORD_BITS]),
      .write_face   (u_word[SEG_FACE_BIT]),
      .write_charge (u_word[SEG_CHARGE_LSB +: CHARGE_BITS]),
      .coord        (u_coord[bank]),
      .face         (u_face[bank]),
      .charge       (u_charge[bank])
    );
  end

  for (genvar bank = 0; bank < 3; bank++) begin : g_v_bank
    akaroa_lane_bank u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .write        (v_word_valid && v_word_bank == 2'(bank)),
      .write_lane   (v_word_lane),
      .write_coord  (v_word[SEG_COORD_LSB +: COORD_BITS]),
      .write_face   (v_word[SEG_FACE_BIT]),
      .write_charge (v_word[SEG_CHARGE_LSB +: CHARGE_BITS]),
      .coord        (v_coord[bank]),
      .face         (v_face[bank]),
      .charge       (v_charge[bank])
    );
  end

  // SEGMENT LINKS
  logic [POSITIONS-1:0] u_absent;
  logic [POSITIONS-1:0] u_shared;
  logic [POSITIONS-1:0] v_absent;
  logic [POSITIONS-1:0] v_shared;

  akaroa_segment_links u_links (
    .clk        (clk),
    .rst_n      (reset_n),
    .start      (start),
    .segments   (useg),
    .word_valid (u_word_valid),
    .word_chunk (u_bank_chunk[u_word_bank]),
    .word_lane  (u_word_lane),
    .word_hit   (u_word[SEG_INDEX_LSB +: INDEX_BITS]),
    .absent     (u_absent),
    .shared     (u_shared)
  );

  akaroa_segment_links v_links (
    .clk        (clk),
    .rst_n      (reset_n),
    .start      (start),
    .segments   (vseg),
    .word_valid (v_word_valid),
    .word_chunk (v_bank_chunk[v_word_bank]),
    .word_lane  (v_word_lane),
    .word_hit   (v_word[SEG_INDEX_LSB +: INDEX_BITS]),
    .absent     (v_absent),
    .shared     (v_shared)
  );

  // S0 HIT READ
  // In the first pass a hit can come straight from the feed register, so it is tested in
  // the cycle after it arrives.
  logic [31:0] stored_hit;

  akaroa_hit_store u_hit_store (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (c_word_valid),
    .write_index (c_word_index),
    .write_data  (c_word),
    .read_index  (issue_index),
    .read_data   (stored_hit)
  );

  logic                   s1_valid;
  logic [31:0]            s1_hit;
  logic [INDEX_BITS-1:0]  s1_index;
  logic                   s1_u_bank;
  logic [1:0]             s1_v_bank;
  logic [1:0]             s1_u_chunk;
  logic [1:0]             s1_v_chunk;
  logic                   s1_pass_end;
  logic                   s1_chunk_end;
  logic                   s1_slice_end;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s1_hit <= issue_from_feed ? c_word : stored_hit;
    s1_index <= issue_index;
    s1_u_bank <= issue_u_bank;
    s1_v_bank <= issue_v_bank;
    s1_u_chunk <= issue_u_chunk;
    s1_v_chunk <= issue_v_chunk;
    s1_pass_end <= issue_pass_end;
    s1_chunk_end <= issue_chunk_end;
    s1_slice_end <= issue_slice_end;
  end

  // S1 ROW TERMS
  logic [LANES-1:0][SUM_BITS-1:0] s2_term;

  akaroa_row_terms u_row_terms (
    .clk        (clk),
    .sum        (s1_hit[COL_SUM_LSB +: SUM_BITS]),
    .face       (s1_hit[COL_FACE_BIT]),
    .bank       (s1_u_bank),
    .bank_coord (u_coord),
    .bank_face  (u_face),
    .term       (s2_term)
  );

  logic                   s2_valid;
  logic [31:SUM_BITS]     s2_hit;  // face, charge, tick and channel
  logic [INDEX_BITS-1:0]  s2_index;
  logic                   s2_u_bank;
  logic [1:0]             s2_v_bank;
  logic [1:0]             s2_u_chunk;
  logic [1:0]             s2_v_chunk;
  logic                   s2_pass_end;
  logic                   s2_chunk_end;
  logic                   s2_slice_end;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_hit <= s1_hit[31:SUM_BITS];
    s2_index <= s1_index;
    s2_u_bank <= s1_u_bank;
    s2_v_bank <= s1_v_bank;
    s2_u_chunk <= s1_u_chunk;
    s2_v_chunk <= s1_v_chunk;
    s2_pass_end <= s1_pass_end;
    s2_chunk_end <= s1_chunk_end;
    s2_slice_end <= s1_slice_end;
  end

  // S2 COMPARE ARRAY
  logic [LANES-1:0][LANES-1:0] s3_candidate;

  akaroa_compare_array u_compare_array (
    .clk        (clk),
    .tol        (tol),
    .face       (s2_hit[COL_FACE_BIT]),
    .term       (s2_term),
    .bank       (s2_v_bank),
    .bank_coord (v_coord),
    .bank_face  (v_face),
    .candidate  (s3_candidate)
  );

  logic [3:0]             s2_u_select;
  logic [3:0]             s2_v_select;
  logic                   s3_valid;
  logic [31:COL_CHARGE_LSB] s3_hit;  // charge, tick and channel
  logic                   s3_face;
  logic [INDEX_BITS-1:0]  s3_index;
  logic                   s3_u_bank;
  logic [1:0]             s3_v_bank;
  logic [3:0]             s3_u_chunk;  // one-hot
  logic [3:0]             s3_v_chunk;  // one-hot
  logic                   s3_pass_end;
  logic                   s3_chunk_end;
  logic                   s3_slice_end;
  logic                   s3_hit_used;
  logic                   s3_hit_repeat;
  logic [INDEX_BITS-1:0]  s4_index;

  assign s2_u_select = 4'b0001 << s2_u_chunk;
  assign s2_v_select = 4'b0001 << s2_v_chunk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_hit <= s2_hit[31:COL_CHARGE_LSB];
    s3_face <= s2_hit[COL_FACE_BIT];
    s3_index <= s2_index;
    s3_u_bank <= s2_u_bank;
    s3_v_bank <= s2_v_bank;
    s3_u_chunk <= s2_u_select;
    s3_v_chunk <= s2_v_select;
    s3_pass_end <= s2_pass_end;
    s3_chunk_end <= s2_chunk_end;
    s3_slice_end <= s2_slice_end;
  end

  akaroa_hit_used u_hit_used (
    .clk            (clk),
    .rst_n          (reset_n),
    .start          (start),
    .write          (assigned),
    .write_index    (s4_index),
    .read_index     (s2_index),
    .assigner_valid (s3_valid),
    .assigner_index (s3_index),
    .hit_used       (s3_hit_used),
    .hit_repeat     (s3_hit_repeat)
  );

  // S3 ASSIGNER
  logic [LANES-1:0] u_pick;
  logic [LANES-1:0] v_pick;

  akaroa_assigner u_assigner (
    .clk          (clk),
    .rst_n        (reset_n),
    .start        (start),
    .u_absent     (u_absent),
    .v_absent     (v_absent),
    .u_shared     (u_shared),
    .v_shared     (v_shared),
    .valid        (s3_valid),
    .hit_used     (s3_hit_used),
    .hit_repeat   (s3_hit_repeat),
    .u_chunk      (s3_u_chunk),
    .v_chunk      (s3_v_chunk),
    .u_next_chunk (s2_u_select),
    .v_next_chunk (s2_v_select),
    .candidate    (s3_candidate),
    .assigned     (assigned),
    .u_pick       (u_pick),
    .v_pick       (v_pick)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s4_index <= s3_index;
    s4_pass_end <= s3_pass_end;
    s4_chunk_end <= s3_chunk_end;
    s4_slice_end <= s3_slice_end;
  end

  // S4 RECORD FORMATION
  logic [PAYLOAD_BITS-1:0] crossing_payload;

  akaroa_record_former u_record_former (
    .clk           (clk),
    .u_pick        (u_pick),
    .v_pick        (v_pick),
    .u_bank        (s3_u_bank),
    .v_bank        (s3_v_bank),
    .tick          (s3_hit[COL_TICK_LSB +: 2]),
    .channel       (s3_hit[COL_CHANNEL_LSB +: 9]),
    .charge        (s3_hit[COL_CHARGE_LSB +: CHARGE_BITS]),
    .face          (s3_face),
    .u_bank_coord  (u_coord),
    .u_bank_charge (u_charge),
    .v_bank_coord  (v_coord),
    .v_bank_charge (v_charge),
    .payload       (crossing_payload)
  );

  // RECORD FIFO
  // An entry holds the kind, the slice tag and the record without its slice number and
  // reserved bits.
  logic                    fifo_write;
  logic [ENTRY_BITS-1:0]   fifo_data;
  logic                    fifo_empty;
  logic [ENTRY_BITS-1:0]   fifo_head;

  logic [PAYLOAD_BITS-1:0] end_payload;

  assign end_payload = {end_counts, (PAYLOAD_BITS - 4 * COUNT_BITS)'(0)};
  assign fifo_write = assigned || end_write;
  assign fifo_data = end_write ? {1'b1, tag, end_payload} : {1'b0, tag, crossing_payload};

  akaroa_record_fifo #(
    .DEPTH (RECORD_DEPTH),
    .WIDTH (ENTRY_BITS)
  ) u_record_fifo (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .write      (fifo_write),
    .write_data (fifo_data),
    .pop        (record_popped),
    .empty      (fifo_empty),
    .head       (fifo_head)
  );

  // S5 RECORD OUTPUT
  logic                    head_end;
  logic                    head_tag;
  logic [PAYLOAD_BITS-1:0] head_payload;
  logic [63:0]             own_record;

  assign {head_end, head_tag, head_payload} = fifo_head;
  assign own_record = {head_end, number[head_tag], head_payload[PAYLOAD_BITS-1:CHARGE_BITS], 2'b00, head_payload[CHARGE_BITS-1:0]};
  assign end_popped = record_popped && head_end;

  akaroa_record_output u_record_output (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .own_valid     (!fifo_empty),
    .own_record    (own_record),
    .own_taken     (record_popped),
    .rec_in_valid  (rec_in_valid),
    .rec_in_ready  (rec_in_ready),
    .rec_in_data   (rec_in_data),
    .rec_out_valid (rec_out_valid),
    .rec_out_ready (rec_out_ready),
    .rec_out_data  (rec_out_data)
  );

endmodule
