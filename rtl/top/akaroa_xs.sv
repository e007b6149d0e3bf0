// Akaroa-XS top level with the hit intake, tables, buffers, sequencer, four tiles and record output.
module akaroa_xs
  import akaroa_pkg::*;
(
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,         // chains 0 to 3 are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out,

  input  logic        hit_u_tvalid,
  output logic        hit_u_tready,
  input  logic [31:0] hit_u_tdata,
  input  logic        hit_u_tlast,
  input  logic        hit_v_tvalid,
  output logic        hit_v_tready,
  input  logic [31:0] hit_v_tdata,
  input  logic        hit_v_tlast,
  input  logic        hit_c_tvalid,
  output logic        hit_c_tready,
  input  logic [31:0] hit_c_tdata,
  input  logic        hit_c_tlast,

  output logic        rec_tvalid,
  input  logic        rec_tready,
  output logic [63:0] rec_tdata,
  output logic        rec_tlast,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  // CLOCKS AND RESETS
  logic       pclk_root;
  /* verilator lint_off SYNCASYNCNET */
  logic       clk_reset_n;             // also sampled on pclk as the view of the clk reset
  /* verilator lint_on SYNCASYNCNET */
  logic       pclk_reset_n;
  logic [3:0] tile_reset_n;

  akaroa_resets u_resets (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .pclk_root    (pclk_root),
    .clk_reset_n  (clk_reset_n),
    .pclk_reset_n (pclk_reset_n),
    .tile_reset_n (tile_reset_n)
  );

  // REGISTER ACCESS
  logic        request;
  logic        request_write;
  logic [13:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  akaroa_apb_slave u_apb (
    .pclk            (pclk_root),
    .presetn         (pclk_reset_n),
    .scan_en         (scan_en),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .clk_reset_n     (clk_reset_n)
  );

  logic                  run;
  logic                  tol;
  logic                  idle;
  logic                  table_map_u;
  logic                  table_map_v;
  logic                  table_geometry;
  logic                  table_write;
  logic [8:0]            table_address;
  logic [1:0]            table_field;
  logic [31:0]           table_data;
  logic [47:0]           map_u_word;
  logic [47:0]           map_v_word;
  logic [31:0]           geo_low_word;
  logic [31:0]           geo_high_word;
  logic [2:0]            drop_earlier;
  logic [2:0]            drop_hit;
  logic [SLICE_BITS-1:0] drop_slices;
  logic                  end_sent;
  logic                  crossing_sent;

  akaroa_control u_control (
    .clk             (clk),
    .rst_n           (clk_reset_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .run             (run),
    .tol             (tol),
    .idle            (idle),
    .drop_earlier_u  (drop_earlier[0]),
    .drop_earlier_v  (drop_earlier[1]),
    .drop_earlier_c  (drop_earlier[2]),
    .drop_hit_u      (drop_hit[0]),
    .drop_hit_v      (drop_hit[1]),
    .drop_hit_c      (drop_hit[2]),
    .drop_slices     (drop_slices),
    .end_sent        (end_sent),
    .crossing_sent   (crossing_sent),
    .table_map_u     (table_map_u),
    .table_map_v     (table_map_v),
    .table_geometry  (table_geometry),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_field     (table_field),
    .table_data      (table_data),
    .map_u_word      (map_u_word),
    .map_v_word      (map_v_word),
    .geo_low_word    (geo_low_word),
    .geo_high_word   (geo_high_word)
  );

  // HIT INTAKE (U, V, collection)
  logic                   arm_allow;
  logic                   forget;
  logic [2:0]             in_hit;
  logic [2:0]             in_close;
  logic [2:0]             in_first;
  logic [SLICE_BITS-1:0]  in_slice [3];
  logic [8:0]             in_channel [3];
  logic [1:0]             in_tick [3];
  logic [CHARGE_BITS-1:0] in_charge [3];
  logic [2:0]             arm_start;
  logic [2:0]             keeping;
  logic [SLICE_BITS-1:0]  first_slice [3];
  logic [SLICE_BITS-1:0]  open_slice [3];
  logic [2:0]             received;
  logic [31:0]            hit_tdata [3];
  logic [2:0]             hit_tvalid;
  logic [2:0]             hit_tlast;
  logic [2:0]             hit_tready;

  assign hit_tvalid = {hit_c_tvalid, hit_v_tvalid, hit_u_tvalid};
  assign hit_tlast = {hit_c_tlast, hit_v_tlast, hit_u_tlast};
  assign hit_tdata[0] = hit_u_tdata;
  assign hit_tdata[1] = hit_v_tdata;
  assign hit_tdata[2] = hit_c_tdata;
  assign hit_u_tready = hit_tready[0];
  assign hit_v_tready = hit_tready[1];
  assign hit_c_tready = hit_tready[2];

  for (genvar plane = 0; plane < 3; plane++) begin : g_intake
    akaroa_hit_intake u_intake (
      .clk          (clk),
      .rst_n        (clk_reset_n),
      .hit_tvalid   (hit_tvalid[plane]),
      .hit_tready   (hit_tready[plane]),
      .hit_tdata    (hit_tdata[plane]),
      .hit_tlast    (hit_tlast[plane]),
      .run          (run),
      .arm_allow    (arm_allow),
      .forget       (forget),
      .out_hit      (in_hit[plane]),
      .out_close    (in_close[plane]),
      .out_first    (in_first[plane]),
      .out_slice    (in_slice[plane]),
      .out_channel  (in_channel[plane]),
      .out_tick     (in_tick[plane]),
      .out_charge   (in_charge[plane]),
      .arm_start    (arm_start[plane]),
      .keeping      (keeping[plane]),
      .first_slice  (first_slice[plane]),
      .open_slice   (open_slice[plane]),
      .received     (received[plane]),
      .drop_earlier (drop_earlier[plane])
    );
  end

  // EXPANDERS AND COLLECTION WRITER
  logic [7:0]            slot_held;
  logic                  write_check;
  logic [SLICE_BITS-1:0] write_base;
  logic [2:0]            count_slot;
  logic                  count_clear;
  logic [7:0]            count_flush;
  logic [COUNT_BITS-1:0] count [3];
  logic [2:0]            published_valid;
  logic [SLICE_BITS-1:0] published [3];
  logic [2:0]            busy;
  logic [2:0]            refuse;
  logic [3:0]            refuse_slice [3];
  logic [2:0]            write_valid;
  logic [2:0]            write_bank;
  logic [7:0]            write_address [3];
  logic [31:0]           write_data [3];
  logic [1:0]            written_valid;
  logic [SLICE_BITS-1:0] written [2];
  logic [1:0]            drained;

  logic                  map_u_enable;
  logic                  map_u_write;
  logic [7:0]            map_u_address;
  logic [47:0]           map_u_write_data;
  logic [47:0]           map_u_write_mask;
  logic [47:0]           map_u_read_data;
  logic                  map_v_enable;
  logic                  map_v_write;
  logic [7:0]            map_v_address;
  logic [47:0]           map_v_write_data;
  logic [47:0]           map_v_write_mask;
  logic [47:0]           map_v_read_data;
  logic                  geo_low_enable;
  logic                  geo_high_enable;
  logic                  geo_low_write;
  logic                  geo_high_write;
  logic [7:0]            geo_low_address;
  logic [7:0]            geo_high_address;
  logic [31:0]           geo_write_data;
  logic [31:0]           geo_low_read_data;
  logic [31:0]           geo_high_read_data;

  akaroa_expander u_expander_u (
    .clk               (clk),
    .rst_n             (clk_reset_n),
    .scan_en           (scan_en),
    .in_hit            (in_hit[0]),
    .in_close          (in_close[0]),
    .in_first          (in_first[0]),
    .in_slice          (in_slice[0]),
    .in_channel        (in_channel[0][7:0]),
    .in_charge         (in_charge[0]),
    .arm_start         (arm_start[0]),
    .slot_held         (slot_held),
    .write_check       (write_check),
    .write_base        (write_base),
    .table_valid       (table_map_u),
    .table_write       (table_write),
    .table_address     (table_address[7:0]),
    .table_field       (table_field),
    .table_data        (table_data[15:0]),
    .table_word        (map_u_word),
    .map_enable        (map_u_enable),
    .map_write         (map_u_write),
    .map_address       (map_u_address),
    .map_write_data    (map_u_write_data),
    .map_write_mask    (map_u_write_mask),
    .map_read_data     (map_u_read_data),
    .write_valid       (write_valid[0]),
    .write_bank        (write_bank[0]),
    .write_address     (write_address[0]),
    .write_data        (write_data[0]),
    .written_valid     (written_valid[0]),
    .written           (written[0]),
    .drained           (drained[0]),
    .published_valid   (published_valid[0]),
    .published         (published[0]),
    .busy              (busy[0]),
    .drop_hit          (drop_hit[0]),
    .refuse            (refuse[0]),
    .refuse_slice      (refuse_slice[0]),
    .count_slot        (count_slot),
    .count_clear       (count_clear),
    .count_flush       (count_flush),
    .count             (count[0])
  );

  akaroa_expander u_expander_v (
    .clk               (clk),
    .rst_n             (clk_reset_n),
    .scan_en           (scan_en),
    .in_hit            (in_hit[1]),
    .in_close          (in_close[1]),
    .in_first          (in_first[1]),
    .in_slice          (in_slice[1]),
    .in_channel        (in_channel[1][7:0]),
    .in_charge         (in_charge[1]),
    .arm_start         (arm_start[1]),
    .slot_held         (slot_held),
    .write_check       (write_check),
    .write_base        (write_base),
    .table_valid       (table_map_v),
    .table_write       (table_write),
    .table_address     (table_address[7:0]),
    .table_field       (table_field),
    .table_data        (table_data[15:0]),
    .table_word        (map_v_word),
    .map_enable        (map_v_enable),
    .map_write         (map_v_write),
    .map_address       (map_v_address),
    .map_write_data    (map_v_write_data),
    .map_write_mask    (map_v_write_mask),
    .map_read_data     (map_v_read_data),
    .write_valid       (write_valid[1]),
    .write_bank        (write_bank[1]),
    .write_address     (write_address[1]),
    .write_data        (write_data[1]),
    .written_valid     (written_valid[1]),
    .written           (written[1]),
    .drained           (drained[1]),
    .published_valid   (published_valid[1]),
    .published         (published[1]),
    .busy              (busy[1]),
    .drop_hit          (drop_hit[1]),
    .refuse            (refuse[1]),
    .refuse_slice      (refuse_slice[1]),
    .count_slot        (count_slot),
    .count_clear       (count_clear),
    .count_flush       (count_flush),
    .count             (count[1])
  );

  akaroa_collection_writer u_collection_writer (
    .clk                (clk),
    .rst_n              (clk_reset_n),
    .scan_en            (scan_en),
    .in_hit             (in_hit[2]),
    .in_close           (in_close[2]),
    .in_first           (in_first[2]),
    .in_slice           (in_slice[2]),
    .in_channel         (in_channel[2]),
    .in_tick            (in_tick[2]),
    .in_charge          (in_charge[2]),
    .arm_start          (arm_start[2]),
    .slot_held          (slot_held),
    .write_check        (write_check),
    .write_base         (write_base),
    .table_valid        (table_geometry),
    .table_write        (table_write),
    .table_address      (table_address),
    .table_data         (table_data),
    .table_word_low     (geo_low_word),
    .table_word_high    (geo_high_word),
    .geo_low_enable     (geo_low_enable),
    .geo_high_enable    (geo_high_enable),
    .geo_low_write      (geo_low_write),
    .geo_high_write     (geo_high_write),
    .geo_low_address    (geo_low_address),
    .geo_high_address   (geo_high_address),
    .geo_write_data     (geo_write_data),
    .geo_low_read_data  (geo_low_read_data),
    .geo_high_read_data (geo_high_read_data),
    .write_valid        (write_valid[2]),
    .write_bank         (write_bank[2]),
    .write_address      (write_address[2]),
    .write_data         (write_data[2]),
    .published_valid    (published_valid[2]),
    .published          (published[2]),
    .busy               (busy[2]),
    .drop_hit           (drop_hit[2]),
    .refuse             (refuse[2]),
    .refuse_slice       (refuse_slice[2]),
    .count_slot         (count_slot),
    .count_clear        (count_clear),
    .count_flush        (count_flush),
    .count              (count[2])
  );

  // TABLES
  akaroa_sram_256x48 u_map_u (
    .clk        (clk),
    .enable     (map_u_enable),
    .write      (map_u_write),
    .address    (map_u_address),
    .write_data (map_u_write_data),
    .write_mask (map_u_write_mask),
    .read_data  (map_u_read_data)
  );

  akaroa_sram_256x48 u_map_v (
    .clk        (clk),
    .enable     (map_v_enable),
    .write      (map_v_write),
    .address    (map_v_address),
    .write_data (map_v_write_data),
    .write_mask (map_v_write_mask),
    .read_data  (map_v_read_data)
  );

  akaroa_sram_256x32 u_geo_lo (
    .clk        (clk),
    .enable     (geo_low_enable),
    .write      (geo_low_write),
    .address    (geo_low_address),
    .write_data (geo_write_data),
    .write_mask ('1),
    .read_data  (geo_low_read_data)
  );

  akaroa_sram_256x32 u_geo_hi (
    .clk        (clk),
    .enable     (geo_high_enable),
    .write      (geo_high_write),
    .address    (geo_high_address),
    .write_data (geo_write_data),
    .write_mask ('1),
    .read_data  (geo_high_read_data)
  );

  // SEQUENCER
  logic [3:0]            slice_idle;
  logic [3:0]            slice_done;
  logic [3:0]            slice_start;
  logic [SLICE_BITS-1:0] slice_number;
  logic [COUNT_BITS-1:0] slice_hits;
  logic [COUNT_BITS-1:0] slice_useg;
  logic [COUNT_BITS-1:0] slice_vseg;
  logic                  cfg_tol;

  akaroa_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (clk_reset_n),
    .scan_en         (scan_en),
    .run             (run),
    .tol             (tol),
    .arm_allow       (arm_allow),
    .forget          (forget),
    .idle            (idle),
    .keeping         (keeping),
    .first_slice     (first_slice),
    .open_slice      (open_slice),
    .received        (received),
    .published_valid (published_valid),
    .published       (published),
    .busy            (busy),
    .refuse          (refuse),
    .refuse_slice    (refuse_slice),
    .slot_held       (slot_held),
    .write_check     (write_check),
    .write_base      (write_base),
    .count_slot      (count_slot),
    .count_clear     (count_clear),
    .count_flush     (count_flush),
    .count_u         (count[0]),
    .count_v         (count[1]),
    .count_c         (count[2]),
    .tile_idle       (slice_idle),
    .tile_done       (slice_done),
    .slice_start     (slice_start),
    .slice_number    (slice_number),
    .slice_hits      (slice_hits),
    .slice_useg      (slice_useg),
    .slice_vseg      (slice_vseg),
    .cfg_tol         (cfg_tol),
    .end_sent        (end_sent),
    .drop_slices     (drop_slices)
  );

  // BANKS
  // Bank A (even slices) feeds tiles 0 and 2, bank B (odd slices) tiles 1 and 3. Each
  // buffer drives its read data straight to the feed pins of both tiles. The U expander stands
  // at the west end of the north row and the V expander at that of the south row, so the U
  // writes of bank B and the V writes of bank A take a register stage beside their bank.
  logic [3:0]           feed_u_req;
  logic [1:0]           feed_u_req_chunk [4];
  logic [0:0]           feed_u_req_bank [4];
  logic [3:0]           feed_v_req;
  logic [1:0]           feed_v_req_chunk [4];
  logic [1:0]           feed_v_req_bank [4];
  logic [1:0]           feed_u_valid [2];
  logic [0:0]           feed_u_bank [2];
  logic [LANE_BITS-1:0] feed_u_lane [2];
  logic [1:0]           feed_v_valid [2];
  logic [1:0]           feed_v_bank [2];
  logic [LANE_BITS-1:0] feed_v_lane [2];
  logic [1:0]           feed_c_valid [2];
  logic [5:0]           feed_c_index [2];
  logic [31:0]          seg_u_read_data [2];
  logic [31:0]          seg_v_read_data [2];
  logic [31:0]          col_read_data [2];

  logic                 seg_u_enable [2];
  logic                 seg_u_write [2];
  logic [7:0]           seg_u_address [2];
  logic [31:0]          seg_u_write_data [2];
  logic                 seg_v_enable [2];
  logic                 seg_v_write [2];
  logic [7:0]           seg_v_address [2];
  logic [31:0]          seg_v_write_data [2];
  logic                 col_enable [2];
  logic                 col_write [2];
  logic [7:0]           col_address [2];
  logic [31:0]          col_write_data [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    akaroa_bank_feeder #(
      .BANK    (1'(bank)),
      .U_STAGE (bank == 1),
      .V_STAGE (bank == 0)
    ) u_feeder (
      .clk              (clk),
      .rst_n            (clk_reset_n),
      .scan_en          (scan_en),
      .u_write_valid    (write_valid[0]),
      .u_write_bank     (write_bank[0]),
      .u_write_address  (write_address[0]),
      .u_write_data     (write_data[0]),
      .v_write_valid    (write_valid[1]),
      .v_write_bank     (write_bank[1]),
      .v_write_address  (write_address[1]),
      .v_write_data     (write_data[1]),
      .c_write_valid    (write_valid[2]),
      .c_write_bank     (write_bank[2]),
      .c_write_address  (write_address[2]),
      .c_write_data     (write_data[2]),
      .u_written_valid  (written_valid[0]),
      .u_written        (written[0]),
      .v_written_valid  (written_valid[1]),
      .v_written        (written[1]),
      .u_drained        (drained[0]),
      .v_drained        (drained[1]),
      .start            ({slice_start[bank + 2], slice_start[bank]}),
      .start_slice      (slice_number),
      .start_hits       (slice_hits),
      .u_request        ({feed_u_req[bank + 2], feed_u_req[bank]}),
      .u_request_chunk  ('{feed_u_req_chunk[bank], feed_u_req_chunk[bank + 2]}),
      .u_request_bank   ('{feed_u_req_bank[bank], feed_u_req_bank[bank + 2]}),
      .v_request        ({feed_v_req[bank + 2], feed_v_req[bank]}),
      .v_request_chunk  ('{feed_v_req_chunk[bank], feed_v_req_chunk[bank + 2]}),
      .v_request_bank   ('{feed_v_req_bank[bank], feed_v_req_bank[bank + 2]}),
      .seg_u_enable     (seg_u_enable[bank]),
      .seg_u_write      (seg_u_write[bank]),
      .seg_u_address    (seg_u_address[bank]),
      .seg_u_write_data (seg_u_write_data[bank]),
      .seg_v_enable     (seg_v_enable[bank]),
      .seg_v_write      (seg_v_write[bank]),
      .seg_v_address    (seg_v_address[bank]),
      .seg_v_write_data (seg_v_write_data[bank]),
      .col_enable       (col_enable[bank]),
      .col_write        (col_write[bank]),
      .col_address      (col_address[bank]),
      .col_write_data   (col_write_data[bank]),
      .feed_u_valid     (feed_u_valid[bank]),
      .feed_u_bank      (feed_u_bank[bank]),
      .feed_u_lane      (feed_u_lane[bank]),
      .feed_v_valid     (feed_v_valid[bank]),
      .feed_v_bank      (feed_v_bank[bank]),
      .feed_v_lane      (feed_v_lane[bank]),
      .feed_c_valid     (feed_c_valid[bank]),
      .feed_c_index     (feed_c_index[bank])
    );
  end

  // BUFFERS
  akaroa_sram_256x32 u_seg_u_a (
    .clk        (clk),
    .enable     (seg_u_enable[0]),
    .write      (seg_u_write[0]),
    .address    (seg_u_address[0]),
    .write_data (seg_u_write_data[0]),
    .write_mask ('1),
    .read_data  (seg_u_read_data[0][SEGMENT_BITS-1:0])
  );

  akaroa_sram_256x32 u_seg_u_b (
    .clk        (clk),
    .enable     (seg_u_enable[1]),
    .write      (seg_u_write[1]),
    .address    (seg_u_address[1]),
    .write_data (seg_u_write_data[1]),
    .write_mask ('1),
    .read_data  (seg_u_read_data[1][SEGMENT_BITS-1:0])
  );

  akaroa_sram_256x32 u_seg_v_a (
    .clk        (clk),
    .enable     (seg_v_enable[0]),
    .write      (seg_v_write[0]),
    .address    (seg_v_address[0]),
    .write_data (seg_v_write_data[0]),
    .write_mask ('1),
    .read_data  (seg_v_read_data[0][SEGMENT_BITS-1:0])
  );

  akaroa_sram_256x32 u_seg_v_b (
    .clk        (clk),
    .enable     (seg_v_enable[1]),
    .write      (seg_v_write[1]),
    .address    (seg_v_address[1]),
    .write_data (seg_v_write_data[1]),
    .write_mask ('1),
    .read_data  (seg_v_read_data[1][SEGMENT_BITS-1:0])
  );

  akaroa_sram_256x32 u_col_a (
    .clk        (clk),
    .enable     (col_enable[0]),
    .write      (col_write[0]),
    .address    (col_address[0]),
    .write_data (col_write_data[0]),
    .write_mask ('1),
    .read_data  (col_read_data[0])
  );

  akaroa_sram_256x32 u_col_b (
    .clk        (clk),
    .enable     (col_enable[1]),
    .write      (col_write[1]),
    .address    (col_address[1]),
    .write_data (col_write_data[1]),
    .write_mask ('1),
    .read_data  (col_read_data[1])
  );

  // TILES
  // Tile k reads bank k mod 2. Tiles 0 and 1 start the north and south rows, and pass their
  // records east to tiles 2 and 3.
  logic [3:0]  rec_in_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  rec_in_ready;           // tiles 0 and 1 have no west neighbour
  /* verilator lint_on UNUSEDSIGNAL */
  logic [63:0] rec_in_data [4];
  logic [3:0]  rec_out_valid;
  logic [3:0]  rec_out_ready;
  logic [63:0] rec_out_data [4];

  assign rec_in_valid = {rec_out_valid[1], rec_out_valid[0], 2'b00};
  assign rec_in_data[0] = '0;
  assign rec_in_data[1] = '0;
  assign rec_in_data[2] = rec_out_data[0];
  assign rec_in_data[3] = rec_out_data[1];
  assign rec_out_ready[0] = rec_in_ready[2];
  assign rec_out_ready[1] = rec_in_ready[3];

  akaroa_tile u_tile0 (
    .clk              (clk),
    .rst_n            (tile_reset_n[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .cfg_tol          (cfg_tol),
    .slice_start      (slice_start[0]),
    .slice_number     (slice_number),
    .slice_hits       (slice_hits),
    .slice_useg       (slice_useg),
    .slice_vseg       (slice_vseg),
    .slice_idle       (slice_idle[0]),
    .slice_done       (slice_done[0]),
    .feed_u_req       (feed_u_req[0]),
    .feed_u_req_chunk (feed_u_req_chunk[0]),
    .feed_u_req_bank  (feed_u_req_bank[0]),
    .feed_v_req       (feed_v_req[0]),
    .feed_v_req_chunk (feed_v_req_chunk[0]),
    .feed_v_req_bank  (feed_v_req_bank[0]),
    .feed_u_valid     (feed_u_valid[0][0]),
    .feed_u_bank      (feed_u_bank[0]),
    .feed_u_lane      (feed_u_lane[0]),
    .feed_u_data      (seg_u_read_data[0][SEGMENT_BITS-1:0]),
    .feed_v_valid     (feed_v_valid[0][0]),
    .feed_v_bank      (feed_v_bank[0]),
    .feed_v_lane      (feed_v_lane[0]),
    .feed_v_data      (seg_v_read_data[0][SEGMENT_BITS-1:0]),
    .feed_c_valid     (feed_c_valid[0][0]),
    .feed_c_index     (feed_c_index[0]),
    .feed_c_data      (col_read_data[0]),
    .rec_in_valid     (rec_in_valid[0]),
    .rec_in_ready     (rec_in_ready[0]),
    .rec_in_data      (rec_in_data[0]),
    .rec_out_valid    (rec_out_valid[0]),
    .rec_out_ready    (rec_out_ready[0]),
    .rec_out_data     (rec_out_data[0])
  );

  akaroa_tile u_tile1 (
    .clk              (clk),
    .rst_n            (tile_reset_n[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .cfg_tol          (cfg_tol),
    .slice_start      (slice_start[1]),
    .slice_number     (slice_number),
    .slice_hits       (slice_hits),
    .slice_useg       (slice_useg),
    .slice_vseg       (slice_vseg),
    .slice_idle       (slice_idle[1]),
    .slice_done       (slice_done[1]),
    .feed_u_req       (feed_u_req[1]),
    .feed_u_req_chunk (feed_u_req_chunk[1]),
    .feed_u_req_bank  (feed_u_req_bank[1]),
    .feed_v_req       (feed_v_req[1]),
    .feed_v_req_chunk (feed_v_req_chunk[1]),
    .feed_v_req_bank  (feed_v_req_bank[1]),
    .feed_u_valid     (feed_u_valid[1][0]),
    .feed_u_bank      (feed_u_bank[1]),
    .feed_u_lane      (feed_u_lane[1]),
    .feed_u_data      (seg_u_read_data[1][SEGMENT_BITS-1:0]),
    .feed_v_valid     (feed_v_valid[1][0]),
    .feed_v_bank      (feed_v_bank[1]),
    .feed_v_lane      (feed_v_lane[1]),
    .feed_v_data      (seg_v_read_data[1][SEGMENT_BITS-1:0]),
    .feed_c_valid     (feed_c_valid[1][0]),
    .feed_c_index     (feed_c_index[1]),
    .feed_c_data      (col_read_data[1]),
    .rec_in_valid     (rec_in_valid[1]),
    .rec_in_ready     (rec_in_ready[1]),
    .rec_in_data      (rec_in_data[1]),
    .rec_out_valid    (rec_out_valid[1]),
    .rec_out_ready    (rec_out_ready[1]),
    .rec_out_data     (rec_out_data[1])
  );

  akaroa_tile u_tile2 (
    .clk              (clk),
    .rst_n            (tile_reset_n[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .cfg_tol          (cfg_tol),
    .slice_start      (slice_start[2]),
    .slice_number     (slice_number),
    .slice_hits       (slice_hits),
    .slice_useg       (slice_useg),
    .slice_vseg       (slice_vseg),
    .slice_idle       (slice_idle[2]),
    .slice_done       (slice_done[2]),
    .feed_u_req       (feed_u_req[2]),
    .feed_u_req_chunk (feed_u_req_chunk[2]),
    .feed_u_req_bank  (feed_u_req_bank[2]),
    .feed_v_req       (feed_v_req[2]),
    .feed_v_req_chunk (feed_v_req_chunk[2]),
    .feed_v_req_bank  (feed_v_req_bank[2]),
    .feed_u_valid     (feed_u_valid[0][1]),
    .feed_u_bank      (feed_u_bank[0]),
    .feed_u_lane      (feed_u_lane[0]),
    .feed_u_data      (seg_u_read_data[0][SEGMENT_BITS-1:0]),
    .feed_v_valid     (feed_v_valid[0][1]),
    .feed_v_bank      (feed_v_bank[0]),
    .feed_v_lane      (feed_v_lane[0]),
    .feed_v_data      (seg_v_read_data[0][SEGMENT_BITS-1:0]),
    .feed_c_valid     (feed_c_valid[0][1]),
    .feed_c_index     (feed_c_index[0]),
    .feed_c_data      (col_read_data[0]),
    .rec_in_valid     (rec_in_valid[2]),
    .rec_in_ready     (rec_in_ready[2]),
    .rec_in_data      (rec_in_data[2]),
    .rec_out_valid    (rec_out_valid[2]),
    .rec_out_ready    (rec_out_ready[2]),
    .rec_out_data     (rec_out_data[2])
  );

  akaroa_tile u_tile3 (
    .clk              (clk),
    .rst_n            (tile_reset_n[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .cfg_tol          (cfg_tol),
    .slice_start      (slice_start[3]),
    .slice_number     (slice_number),
    .slice_hits       (slice_hits),
    .slice_useg       (slice_useg),
    .slice_vseg       (slice_vseg),
    .slice_idle       (slice_idle[3]),
    .slice_done       (slice_done[3]),
    .feed_u_req       (feed_u_req[3]),
    .feed_u_req_chunk (feed_u_req_chunk[3]),
    .feed_u_req_bank  (feed_u_req_bank[3]),
    .feed_v_req       (feed_v_req[3]),
    .feed_v_req_chunk (feed_v_req_chunk[3]),
    .feed_v_req_bank  (feed_v_req_bank[3]),
    .feed_u_valid     (feed_u_valid[1][1]),
    .feed_u_bank      (feed_u_bank[1]),
    .feed_u_lane      (feed_u_lane[1]),
    .feed_u_data      (seg_u_read_data[1][SEGMENT_BITS-1:0]),
    .feed_v_valid     (feed_v_valid[1][1]),
    .feed_v_bank      (feed_v_bank[1]),
    .feed_v_lane      (feed_v_lane[1]),
    .feed_v_data      (seg_v_read_data[1][SEGMENT_BITS-1:0]),
    .feed_c_valid     (feed_c_valid[1][1]),
    .feed_c_index     (feed_c_index[1]),
    .feed_c_data      (col_read_data[1]),
    .rec_in_valid     (rec_in_valid[3]),
    .rec_in_ready     (rec_in_ready[3]),
    .rec_in_data      (rec_in_data[3]),
    .rec_out_valid    (rec_out_valid[3]),
    .rec_out_ready    (rec_out_ready[3]),
    .rec_out_data     (rec_out_data[3])
  );

  // RECORD OUTPUT
  akaroa_record_merger u_merger (
    .clk           (clk),
    .rst_n         (clk_reset_n),
    .scan_en       (scan_en),
    .north_valid   (rec_out_valid[2]),
    .north_ready   (rec_out_ready[2]),
    .north_data    (rec_out_data[2]),
    .south_valid   (rec_out_valid[3]),
    .south_ready   (rec_out_ready[3]),
    .south_data    (rec_out_data[3]),
    .rec_tvalid    (rec_tvalid),
    .rec_tready    (rec_tready),
    .rec_tdata     (rec_tdata),
    .rec_tlast     (rec_tlast),
    .end_sent      (end_sent),
    .crossing_sent (crossing_sent)
  );

  // SCAN
  // The top's own chains 0 to 3 are stitched after synthesis.
  assign scan_out[3:0] = '0;

endmodule
