// Geometry lookup and collection buffer writes of the collection plane.
module akaroa_collection_writer
  import akaroa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // KEPT HITS AND CLOSES
  input  logic                   in_hit,
  input  logic                   in_close,
  input  logic                   in_first,
  input  logic [SLICE_BITS-1:0]  in_slice,
  input  logic [8:0]             in_channel,
  input  logic [1:0]             in_tick,
  input  logic [CHARGE_BITS-1:0] in_charge,
  input  logic                   arm_start,

  // SLOT STATE
  input  logic [7:0]             slot_held,
  input  logic                   write_check,
  input  logic [SLICE_BITS-1:0]  write_base,

  // TABLE ACCESS
  input  logic                   table_valid,
  input  logic                   table_write,
  input  logic [8:0]             table_address,
  input  logic [31:0]            table_data,
  output logic [31:0]            table_word_low,
  output logic [31:0]            table_word_high,

  // GEOMETRY PINS
  output logic                   geo_low_enable,
  output logic                   geo_high_enable,
  output logic                   geo_low_write,
  output logic                   geo_high_write,
  output logic [7:0]             geo_low_address,
  output logic [7:0]             geo_high_address,
  output logic [31:0]            geo_write_data,
  input  logic [31:0]            geo_low_read_data,
  input  logic [31:0]            geo_high_read_data,

  // BUFFER WRITE
  // Kept ports name the write registers after this unit, not after a bank feeder's port, so that
  // the floorplan places them beside the writer.
  (* keep *) output logic        write_valid,
  (* keep *) output logic        write_bank,
  (* keep *) output logic [7:0]  write_address,
  (* keep *) output logic [31:0] write_data,

  // SLICE BOOKKEEPING
  output logic                   published_valid,
  output logic [SLICE_BITS-1:0]  published,
  output logic                   busy,
  output logic                   drop_hit,
  output logic                   refuse,
  output logic [3:0]             refuse_slice,
  input  logic [2:0]             count_slot,
  input  logic                   count_clear,
  input  logic [7:0]             count_flush,
  output logic [COUNT_BITS-1:0]  count
);

  // GEOMETRY PINS
  logic        select_high;
  logic [7:0]  pin_address;
  logic        low_enable_q;
  logic        high_enable_q;
  logic        low_write_q;
  logic        high_write_q;
  logic [7:0]  low_address_q;
  logic [7:0]  high_address_q;
  logic [31:0] pin_data_q;
  logic        pin_data_clk;

  assign select_high = table_valid ? table_address[8] : in_channel[8];
  assign pin_address = table_valid ? table_address[7:0] : in_channel[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_enable_q <= 1'b0;
      high_enable_q <= 1'b0;
      low_write_q <= 1'b0;
      high_write_q <= 1'b0;
    end else begin
      low_enable_q <= (table_valid || in_hit) && !select_high;
      high_enable_q <= (table_valid || in_hit) && select_high;
      low_write_q <= table_valid && table_write && !select_high;
      high_write_q <= table_valid && table_write && select_high;
    end
  end

  always_ff @(posedge clk) begin
    low_address_q <= pin_address;
    high_address_q <= pin_address;
  end

  akaroa_clock_gate u_pin_data_gate (
    .clk         (clk),
    .enable      (table_valid && table_write),
    .test_enable (scan_en),
    .gated_clk   (pin_data_clk)
  );

  always_ff @(posedge pin_data_clk) begin
    pin_data_q <= table_data;
  end

  assign geo_low_enable = low_enable_q;
  assign geo_high_enable = high_enable_q;
  assign geo_low_write = low_write_q;
  assign geo_high_write = high_write_q;
  assign geo_low_address = low_address_q;
  assign geo_high_address = high_address_q;
  assign geo_write_data = pin_data_q;

  // LOOKUP PIPELINE
  logic                   p2_hit_q;
  logic                   p2_close_q;
  logic                   p2_first_q;
  logic [SLICE_BITS-1:0]  p2_slice_q;
  logic [8:0]             p2_channel_q;
  logic [1:0]             p2_tick_q;
  logic [CHARGE_BITS-1:0] p2_charge_q;
  logic                   p3_hit_q;
  logic                   p3_close_q;
  logic                   p3_first_q;
  logic                   p3_read_low_q;
  logic                   p3_read_high_q;
  logic [SLICE_BITS-1:0]  p3_slice_q;
  logic [8:0]             p3_channel_q;
  logic [1:0]             p3_tick_q;
  logic [CHARGE_BITS-1:0] p3_charge_q;
  logic                   p4_hit_q;
  logic                   p4_close_q;
  logic                   p4_first_q;
  logic [SLICE_BITS-1:0]  p4_slice_q;
  logic [8:0]             p4_channel_q;
  logic [1:0]             p4_tick_q;
  logic [CHARGE_BITS-1:0] p4_charge_q;
  logic [31:0]            geo_low_word_q;
  logic [31:0]            geo_high_word_q;
  logic                   geo_low_clk;
  logic                   geo_high_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_hit_q <= 1'b0;
      p2_close_q <= 1'b0;
      p3_hit_q <= 1'b0;
      p3_close_q <= 1'b0;
      p3_read_low_q <= 1'b0;
      p3_read_high_q <= 1'b0;
      p4_hit_q <= 1'b0;
      p4_close_q <= 1'b0;
    end else begin
      p2_hit_q <= in_hit;
      p2_close_q <= in_close;
      p3_hit_q <= p2_hit_q;
      p3_close_q <= p2_close_q;
      p3_read_low_q <= low_enable_q && !low_write_q;
      p3_read_high_q <= high_enable_q && !high_write_q;
      p4_hit_q <= p3_hit_q;
      p4_close_q <= p3_close_q;
    end
  end

  always_ff @(posedge clk) begin
    p2_first_q <= in_first;
    p2_slice_q <= in_slice;
    p2_channel_q <= in_channel;
    p2_tick_q <= in_tick;
    p2_charge_q <= in_charge;
    p3_first_q <= p2_first_q;
    p3_slice_q <= p2_slice_q;
    p3_channel_q <= p2_channel_q;
    p3_tick_q <= p2_tick_q;
    p3_charge_q <= p2_charge_q;
    p4_first_q <= p3_first_q;
    p4_slice_q <= p3_slice_q;
    p4_channel_q <= p3_channel_q;
    p4_tick_q <= p3_tick_q;
    p4_charge_q <= p3_charge_q;
  end

  // Read data goes straight into these registers, which are placed beside the macros.
  akaroa_clock_gate u_geo_low_gate (
    .clk         (clk),
    .enable      (p3_read_low_q),
    .test_enable (scan_en),
    .gated_clk   (geo_low_clk)
  );

  akaroa_clock_gate u_geo_high_gate (
    .clk         (clk),
    .enable      (p3_read_high_q),
    .test_enable (scan_en),
    .gated_clk   (geo_high_clk)
  );

  always_ff @(posedge geo_low_clk) begin
    geo_low_word_q <= geo_low_read_data;
  end

  always_ff @(posedge geo_high_clk) begin
    geo_high_word_q <= geo_high_read_data;
  end

  assign table_word_low = geo_low_word_q;
  assign table_word_high = geo_high_word_q;

  // KEEP RULE
  logic [10:0]           geometry;
  logic [31:0]           collection_word;
  logic [COUNT_BITS-1:0] hit_base;
  logic                  refused_base;
  logic [SLICE_BITS-1:0] ahead;
  logic                  writable_q;
  logic                  refuse_hit;
  logic                  keep;
  logic [COUNT_BITS-1:0] hit_count_q;
  logic                  refused_q;
  logic                  write_clk;

  assign geometry = p4_channel_q[8] ? geo_high_word_q[10:0] : geo_low_word_q[10:0];
  assign hit_base = p4_first_q ? '0 : hit_count_q;
  assign refused_base = p4_first_q ? 1'b0 : refused_q;

  // A slot is written only while no other slice holds it and the sequencer can still reach
  // the slice through it. The check is made a stage early. The base moves back only when a
  // lagging plane arms, which no plane eight slices ahead can meet, and a slot is never newly
  // held while a later slice of it is received.
  assign ahead = p3_slice_q - write_base;

  always_ff @(posedge clk) begin
    writable_q <= !slot_held[p3_slice_q[2:0]] && (!write_check || (ahead < SLICE_BITS'(8)));
  end

  assign refuse_hit = p4_hit_q && (refused_base || !writable_q);
  assign keep = p4_hit_q && !refuse_hit && (hit_base < COUNT_BITS'(MAX_HITS));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_count_q <= '0;
      refused_q <= 1'b0;
      write_valid <= 1'b0;
      drop_hit <= 1'b0;
      refuse <= 1'b0;
    end else begin
      if (p4_hit_q) begin
        hit_count_q <= keep ? hit_base + 1'b1 : hit_base;
        refused_q <= refused_base || refuse_hit;
      end
      write_valid <= keep;
      drop_hit <= p4_hit_q && !refuse_hit && !keep;
      refuse <= refuse_hit;
    end
  end

  always_comb begin
    collection_word = '0;
    collection_word[COL_SUM_LSB +: SUM_BITS] = geometry[SUM_BITS-1:0];
    collection_word[COL_FACE_BIT] = geometry[10];
    collection_word[COL_CHARGE_LSB +: CHARGE_BITS] = p4_charge_q;
    collection_word[COL_TICK_LSB +: 2] = p4_tick_q;
    collection_word[COL_CHANNEL_LSB +: 9] = p4_channel_q;
  end

  akaroa_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (p4_hit_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank <= p4_slice_q[0];
    write_address <= {p4_slice_q[2:1], hit_base[5:0]};
    write_data <= collection_word;
    refuse_slice <= p4_slice_q[3:0];
  end

  // HITS PER SLOT
  logic [COUNT_BITS-1:0] slot_count_q [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 8; slot++) begin
        slot_count_q[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        if ((count_clear && (count_slot == 3'(slot))) || count_flush[slot]) begin
          slot_count_q[slot] <= '0;
        end else if (write_valid && ({write_address[7:6], write_bank} == 3'(slot))) begin
          slot_count_q[slot] <= COUNT_BITS'(write_address[5:0]) + 1'b1;
        end
      end
    end
  end

  assign count = slot_count_q[count_slot];

  // PUBLISHED PROGRESS
  // The close travels with the hits, so the slices before it have their last write request
  // registered together with the close.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      published_valid <= 1'b0;
      published <= '0;
    end else begin
      if (arm_start) begin
        published_valid <= 1'b0;
      end else if (p4_close_q) begin
        published_valid <= 1'b1;
        published <= p4_slice_q;
      end
    end
  end

  // BUSY
  // Registered, so it lags by a cycle. It is read only while no new hit can enter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= in_hit || in_close || p2_hit_q || p2_close_q || p3_hit_q || p3_close_q || p4_hit_q || p4_close_q
           || write_valid;
    end
  end

endmodule
