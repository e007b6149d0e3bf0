// Channel map lookup, segment drop rule and segment queue of one induction view.
module akaroa_expander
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
  input  logic [7:0]             in_channel,
  input  logic [CHARGE_BITS-1:0] in_charge,
  input  logic                   arm_start,

  // SLOT STATE
  input  logic [7:0]             slot_held,
  input  logic                   write_check,
  input  logic [SLICE_BITS-1:0]  write_base,

  // TABLE ACCESS
  input  logic                   table_valid,
  input  logic                   table_write,
  input  logic [7:0]             table_address,
  input  logic [1:0]             table_field,
  input  logic [15:0]            table_data,
  output logic [47:0]            table_word,

  // CHANNEL MAP PINS
  output logic                   map_enable,
  output logic                   map_write,
  output logic [7:0]             map_address,
  output logic [47:0]            map_write_data,
  output logic [47:0]            map_write_mask,
  input  logic [47:0]            map_read_data,

  // BUFFER WRITE
  // Synthesis names a register after the first in order of the names of its output net, here a
  // bank feeder's port, and the floorplan places it by that name. The write registers are kept,
  // so that they carry the expander's name and stay beside the queue.
  (* keep *) output logic        write_valid,
  (* keep *) output logic        write_bank,
  (* keep *) output logic [7:0]  write_address,
  output logic [31:0]            write_data,
  (* keep *) output logic        written_valid,
  (* keep *) output logic [SLICE_BITS-1:0] written,
  (* keep *) output logic        drained,           // every segment of every closed slice written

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

  // SIZES
  // A slice keeps at most SEGMENT_LIMIT segments. Two full slices of three-segment hits on
  // consecutive beats put 2*SEGMENT_LIMIT segments into the queue, which drains one a cycle
  // and has drained 2*HITS_PER_SLICE - 1 of them when the last hit arrives. The room check
  // runs two cycles ahead of the drain, so two entries are added.
  // A hit stays in the hit queue until its first segment has left the head register. The
  // most hits wait when three-segment hits are followed by single-segment ones, up to
  // 2*floor(2*SEGMENT_LIMIT/5), and the room check adds three.
  localparam int SEGMENT_LIMIT = (MAX_SEGMENTS < 64) ? MAX_SEGMENTS : 64;
  localparam int HITS_PER_SLICE = (SEGMENT_LIMIT + 2) / 3;
  localparam int QUEUE_PEAK = 2 * SEGMENT_LIMIT - (2 * HITS_PER_SLICE - 1);
  localparam int QUEUE_ROWS = (QUEUE_PEAK + 2 + 2) / 3;
  localparam int QUEUE_DEPTH = 3 * QUEUE_ROWS;
  localparam int HIT_DEPTH = 2 * ((2 * SEGMENT_LIMIT) / 5) + 3;
  localparam int ENTRY_BITS = 12;             // first of slice, first of hit, face, coordinate

  // MAP PINS
  logic        pin_enable_q;
  logic        pin_write_q;
  logic [7:0]  pin_address_q;
  logic [15:0] pin_data_q;
  logic [2:0]  pin_field_q;
  logic        pin_data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_enable_q <= 1'b0;
      pin_write_q <= 1'b0;
    end else begin
      pin_enable_q <= table_valid || in_hit;
      pin_write_q <= table_valid && table_write;
    end
  end

  always_ff @(posedge clk) begin
    pin_address_q <= table_valid ? table_address : in_channel;
  end

  akaroa_clock_gate u_pin_data_gate (
    .clk         (clk),
    .enable      (table_valid && table_write),
    .test_enable (scan_en),
    .gated_clk   (pin_data_clk)
  );

  always_ff @(posedge pin_data_clk) begin
    pin_data_q <= table_data;
    pin_field_q <= 3'b001 << table_field;
  end

  assign map_enable = pin_enable_q;
  assign map_write = pin_write_q;
  assign map_address = pin_address_q;
  assign map_write_data = {3{pin_data_q}};
  assign map_write_mask = {{16{pin_field_q[2]}}, {16{pin_field_q[1]}}, {16{pin_field_q[0]}}};

  // LOOKUP PIPELINE
  logic                   p2_hit_q;
  logic                   p2_close_q;
  logic                   p2_first_q;
  logic [SLICE_BITS-1:0]  p2_slice_q;
  logic [CHARGE_BITS-1:0] p2_charge_q;
  logic                   p3_hit_q;
  logic                   p3_close_q;
  logic                   p3_first_q;
  logic                   p3_read_q;
  logic [SLICE_BITS-1:0]  p3_slice_q;
  logic [CHARGE_BITS-1:0] p3_charge_q;
  logic                   p4_hit_q;
  logic                   p4_close_q;
  logic                   p4_first_q;
  logic [SLICE_BITS-1:0]  p4_slice_q;
  logic [CHARGE_BITS-1:0] p4_charge_q;
  logic [47:0]            map_word_q;
  logic                   map_word_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_hit_q <= 1'b0;
      p2_close_q <= 1'b0;
      p3_hit_q <= 1'b0;
      p3_close_q <= 1'b0;
      p3_read_q <= 1'b0;
      p4_hit_q <= 1'b0;
      p4_close_q <= 1'b0;
    end else begin
      p2_hit_q <= in_hit;
      p2_close_q <= in_close;
      p3_hit_q <= p2_hit_q;
      p3_close_q <= p2_close_q;
      p3_read_q <= pin_enable_q && !pin_write_q;
      p4_hit_q <= p3_hit_q;
      p4_close_q <= p3_close_q;
    end
  end

  always_ff @(posedge clk) begin
    p2_first_q <= in_first;
    p2_slice_q <= in_slice;
    p2_charge_q <= in_charge;
    p3_first_q <= p2_first_q;
    p3_slice_q <= p2_slice_q;
    p3_charge_q <= p2_charge_q;
    p4_first_q <= p3_first_q;
    p4_slice_q <= p3_slice_q;
    p4_charge_q <= p3_charge_q;
  end

  // Read data goes straight into this register, which is placed beside the macro.
  akaroa_clock_gate u_map_word_gate (
    .clk         (clk),
    .enable      (p3_read_q),
    .test_enable (scan_en),
    .gated_clk   (map_word_clk)
  );

  always_ff @(posedge map_word_clk) begin
    map_word_q <= map_read_data;
  end

  assign table_word = map_word_q;

  // DROP RULE
  logic [9:0]            field [3];
  logic [2:0]            field_valid;
  logic [1:0]            segments;
  logic [COUNT_BITS-1:0] count_base;
  logic                  refused_base;
  logic                  queued_base;
  logic [SLICE_BITS-1:0] ahead;
  logic                  writable_q;
  logic                  refuse_hit;
  logic                  fits;
  logic                  room;
  logic                  hit_room;
  logic                  keep;
  logic [COUNT_BITS-1:0] count_kept;
  logic [9:0]            segment [3];

  logic [COUNT_BITS-1:0] segment_count_q;
  logic                  refused_q;
  logic                  queued_q;

  logic [1:0]            p5_count_q;
  logic                  p5_close_q;
  logic                  p5_first_slice_q;
  logic [2:0]            p5_slot_q;
  logic [SLICE_BITS-1:0] p5_slice_q;
  logic [CHARGE_BITS-1:0] p5_charge_q;
  logic [9:0]            p5_segment_q [3];
  logic [7:0]            queue_occupancy;
  logic [7:0]            hit_occupancy;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      field[k] = map_word_q[MAP_FIELD_BITS*k +: 10];
      field_valid[k] = map_word_q[MAP_FIELD_BITS*k + MAP_VALID_BIT];
    end
  end

  assign segments = 2'(field_valid[0]) + 2'(field_valid[1]) + 2'(field_valid[2]);

  assign count_base = p4_first_q ? '0 : segment_count_q;
  assign refused_base = p4_first_q ? 1'b0 : refused_q;
  assign queued_base = p4_first_q ? 1'b0 : queued_q;

  // A slot is written only while no other slice holds it and the sequencer can still reach
  // the slice through it. The check is made a stage early. The base moves back only when a
  // lagging plane arms, which no plane eight slices ahead can meet, and a slot is never newly
  // held while a later slice of it is received.
  assign ahead = p3_slice_q - write_base;

  always_ff @(posedge clk) begin
    writable_q <= !slot_held[p3_slice_q[2:0]] && (!write_check || (ahead < SLICE_BITS'(8)));
  end

  assign refuse_hit = p4_hit_q && (refused_base || !writable_q);
  assign count_kept = count_base + COUNT_BITS'(segments);
  assign fits = count_kept <= COUNT_BITS'(SEGMENT_LIMIT);
  assign room = (queue_occupancy + 8'(p5_count_q) + 8'(segments)) <= 8'(QUEUE_DEPTH);
  assign hit_room = (hit_occupancy + 8'(p5_count_q != '0)) < 8'(HIT_DEPTH);
  assign keep = p4_hit_q && !refuse_hit && (segments != '0) && fits && room && hit_room;

  // Kept segments in field order.
  assign segment[0] = field_valid[0] ? field[0] : (field_valid[1] ? field[1] : field[2]);
  assign segment[1] = (field_valid[0] && field_valid[1]) ? field[1] : field[2];
  assign segment[2] = field[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_count_q <= '0;
      refused_q <= 1'b0;
      queued_q <= 1'b0;
      p5_count_q <= '0;
      p5_close_q <= 1'b0;
      drop_hit <= 1'b0;
      refuse <= 1'b0;
    end else begin
      if (p4_hit_q) begin
        segment_count_q <= keep ? count_kept : count_base;
        refused_q <= refused_base || refuse_hit;
        queued_q <= queued_base || keep;
      end
      p5_count_q <= keep ? segments : 2'd0;
      p5_close_q <= p4_close_q;
      drop_hit <= p4_hit_q && !refuse_hit && !keep;
      refuse <= refuse_hit;
    end
  end

  always_ff @(posedge clk) begin
    p5_first_slice_q <= !queued_base;
    p5_slot_q <= p4_slice_q[2:0];
    p5_slice_q <= p4_slice_q;
    p5_charge_q <= p4_charge_q;
    for (int k = 0; k < 3; k++) begin
      p5_segment_q[k] <= segment[k];
    end
  end

  assign refuse_slice = p5_slice_q[3:0];

  // SEGMENT QUEUE
  logic [ENTRY_BITS-1:0] entry [3];
  logic                  queue_empty;
  logic [ENTRY_BITS-1:0] head;
  logic                  mark_pending;
  logic                  mark_reached;
  logic [SLICE_BITS-1:0] mark_reached_value;

  // The charge is queued once per hit, beside the segments.
  assign entry[0] = {p5_first_slice_q, 1'b1, p5_segment_q[0]};
  assign entry[1] = {1'b0, 1'b0, p5_segment_q[1]};
  assign entry[2] = {1'b0, 1'b0, p5_segment_q[2]};

  akaroa_segment_queue #(
    .WIDTH     (ENTRY_BITS),
    .ROWS      (QUEUE_ROWS),
    .MARK_BITS (SLICE_BITS)
  ) u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .write_count        (p5_count_q),
    .write_entry        (entry),
    .empty              (queue_empty),
    .head               (head),
    .pop                (!queue_empty),
    .occupancy          (queue_occupancy),
    .mark_valid         (p5_close_q),
    .mark_value         (p5_slice_q),
    .mark_pending       (mark_pending),
    .mark_reached       (mark_reached),
    .mark_reached_value (mark_reached_value)
  );

  // HEAD REGISTER
  // The queue read mux is wide, so the head entry is registered before the drain uses it.
  logic                  head_valid_q;
  logic [ENTRY_BITS-1:0] head_q;
  logic                  head_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
    end else begin
      head_valid_q <= !queue_empty;
    end
  end

  akaroa_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (!queue_empty),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head;
  end

  // HIT QUEUE
  logic [CHARGE_BITS-1:0] hit_head;
  logic                   hit_pop;

  assign hit_pop = head_valid_q && head_q[ENTRY_BITS-2];

  akaroa_hit_queue #(
    .WIDTH (CHARGE_BITS),
    .DEPTH (HIT_DEPTH)
  ) u_hit_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .write       (p5_count_q != '0),
    .write_entry (p5_charge_q),
    .pop         (hit_pop),
    .head        (hit_head),
    .occupancy   (hit_occupancy)
  );

  // SLOT OF EACH QUEUED SLICE
  logic [2:0] slot_fifo_q [4];
  logic [1:0] slot_write_q;
  logic [1:0] slot_read_q;
  logic       slot_push;
  logic       slot_pop;

  assign slot_push = (p5_count_q != '0) && p5_first_slice_q;
  assign slot_pop = head_valid_q && head_q[ENTRY_BITS-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_write_q <= '0;
      slot_read_q <= '0;
    end else begin
      if (slot_push) begin
        slot_write_q <= slot_write_q + 1'b1;
      end
      if (slot_pop) begin
        slot_read_q <= slot_read_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_push) begin
      slot_fifo_q[slot_write_q] <= p5_slot_q;
    end
  end

  // DRAIN
  logic                  drain_first_slice;
  logic                  drain_first_hit;
  logic [2:0]            drain_slot;
  logic [5:0]            drain_index;
  logic [5:0]            drain_hit_index;
  logic [2:0]            current_slot_q;
  logic [5:0]            index_q;
  logic [5:0]            hit_index_q;
  logic                  drain_clk;
  logic [SEGMENT_BITS-1:0] segment_word;
  (* keep *) logic [SEGMENT_BITS-1:0] word_q; // used bits only, as kept constants need cells
  logic [CHARGE_BITS-1:0] drain_charge;
  logic [CHARGE_BITS-1:0] charge_q;

  assign drain_first_slice = head_q[ENTRY_BITS-1];
  assign drain_first_hit = head_q[ENTRY_BITS-2];
  assign drain_slot = drain_first_slice ? slot_fifo_q[slot_read_q] : current_slot_q;
  assign drain_index = drain_first_slice ? '0 : index_q + 1'b1;

  // The charge leaves the hit queue with the first segment of its hit and is held for the others.
  assign drain_charge = drain_first_hit ? hit_head : charge_q;

  always_comb begin
    if (drain_first_slice) begin
      drain_hit_index = '0;
    end else if (drain_first_hit) begin
      drain_hit_index = hit_index_q + 1'b1;
    end else begin
      drain_hit_index = hit_index_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      current_slot_q <= '0;
      index_q <= '0;
      hit_index_q <= '0;
      charge_q <= '0;
    end else begin
      write_valid <= head_valid_q;
      if (head_valid_q) begin
        current_slot_q <= drain_slot;
        index_q <= drain_index;
        hit_index_q <= drain_hit_index;
        charge_q <= drain_charge;
      end
    end
  end

  always_comb begin
    segment_word = '0;
    segment_word[SEG_COORD_LSB +: COORD_BITS] = head_q[COORD_BITS-1:0];
    segment_word[SEG_FACE_BIT] = head_q[9];
    segment_word[SEG_CHARGE_LSB +: CHARGE_BITS] = drain_charge;
    segment_word[SEG_INDEX_LSB +: INDEX_BITS] = drain_hit_index;
  end

  akaroa_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (head_valid_q),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    write_bank <= drain_slot[0];
    write_address <= {drain_slot[2:1], drain_index};
    word_q <= segment_word;
  end

  assign write_data = 32'(word_q);

  // KEPT SEGMENTS PER SLOT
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
        end else if (keep && (p4_slice_q[2:0] == 3'(slot))) begin
          slot_count_q[slot] <= count_kept;
        end
      end
    end
  end

  assign count = slot_count_q[count_slot];

  // PUBLISHED PROGRESS
  // A close leaves the drop rule after every hit of the slices before it, so their segment
  // counts are final from then on, while their segments may still wait in the queue.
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

  // WRITE PROGRESS
  // Every segment of the slices before written has been sent to the buffer. The progress
  // passes a slice in the cycle in which its last segment is presented at the buffer port.
  // A mark reached as the plane arms wins, because a started slice of the stopped run may
  // still wait for that mark.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
      written <= '0;
    end else begin
      if (mark_reached) begin
        written_valid <= 1'b1;
        written <= mark_reached_value;
      end else if (arm_start) begin
        written_valid <= 1'b0;
      end
    end
  end

  // DRAINED
  // The progress is void from the rise of RUN to the first close, while a started slice of the
  // stopped run may still wait to be read. With nothing left behind the lookup, every segment of
  // every closed slice has been sent, and that holds whatever the slice numbers are.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b0;
    end else begin
      drained <= (p5_count_q == '0) && !p5_close_q && queue_empty && !mark_pending && !head_valid_q && !write_valid;
    end
  end

  // BUSY
  // Registered, so it lags by a cycle. It is read only while no new hit can enter.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= in_hit || in_close || p2_hit_q || p2_close_q || p3_hit_q || p3_close_q || p4_hit_q || p4_close_q
           || (p5_count_q != '0) || p5_close_q || !queue_empty || mark_pending || head_valid_q || write_valid;
    end
  end

endmodule
