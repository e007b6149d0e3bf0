// Port of one segment buffer: expander writes first, then chunk reads for two tiles.
module akaroa_chunk_reader
  import akaroa_pkg::*;
#(
  parameter int REQUEST_DEPTH = 1,
  parameter int BANK_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // WRITES
  input  logic                  write_valid,
  input  logic [7:0]            write_address,
  input  logic [31:0]           write_data,
  input  logic                  written_valid,
  input  logic [SLICE_BITS-1:0] written,
  input  logic                  drained,

  // TILES OF THE BANK
  input  logic [1:0]            start,
  input  logic [SLICE_BITS-1:0] start_slice,
  input  logic [1:0]            request,
  input  logic [1:0]            request_chunk [2],
  input  logic [BANK_BITS-1:0]  request_bank [2],

  // BUFFER PINS
  output logic                  sram_enable,
  output logic                  sram_write,
  output logic [7:0]            sram_address,
  output logic [31:0]           sram_write_data,

  // FEED TAGS
  output logic [1:0]            feed_valid,
  output logic [BANK_BITS-1:0]  feed_bank,
  output logic [LANE_BITS-1:0]  feed_lane
);

  localparam int POINTER_BITS = (REQUEST_DEPTH > 1) ? $clog2(REQUEST_DEPTH) : 1;
  localparam int ENTRY_BITS = 2 + BANK_BITS;
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(REQUEST_DEPTH - 1);

  // SLICE OF EACH TILE
  // A slice can start while its segments are still queued, so its requests wait until the
  // queue has written them all. No chunk could be read sooner, because the queue writes them
  // back to back and writes go first. The flag is registered, which puts every read after the
  // write of its word, and it holds until the next start because the progress is void for a
  // while after RUN rises, when slices of the old run may still be read. Such a slice is passed
  // once the expander has nothing left to write.
  logic [SLICE_BITS-1:0] slice_q [2];
  logic [1:0]            slice_written_q;

  for (genvar tile = 0; tile < 2; tile++) begin : g_slice
    logic [SLICE_BITS-1:0] distance;
    logic                  passed;

    assign distance = written - slice_q[tile];
    assign passed = (written_valid && (distance != '0) && !distance[SLICE_BITS-1]) || drained;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slice_q[tile] <= '0;
        slice_written_q[tile] <= 1'b0;
      end else if (start[tile]) begin
        slice_q[tile] <= start_slice;
        slice_written_q[tile] <= 1'b0;
      end else if (passed) begin
        slice_written_q[tile] <= 1'b1;
      end
    end
  end

  // REQUEST QUEUES
  logic [ENTRY_BITS-1:0]   entry_q [2][REQUEST_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q [2];
  logic [POINTER_BITS-1:0] read_pointer_q [2];
  logic [POINTER_BITS:0]   waiting_q [2];
  logic [ENTRY_BITS-1:0]   queue_head [2];
  logic [1:0]              pending;
  logic [1:0]              finish;

  for (genvar tile = 0; tile < 2; tile++) begin : g_queue
    assign queue_head[tile] = entry_q[tile][read_pointer_q[tile]];
    assign pending[tile] = (waiting_q[tile] != '0) && slice_written_q[tile];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer_q[tile] <= '0;
        read_pointer_q[tile] <= '0;
        waiting_q[tile] <= '0;
      end else begin
        if (request[tile]) begin
          write_pointer_q[tile] <= (write_pointer_q[tile] == LAST) ? '0 : write_pointer_q[tile] + 1'b1;
        end
        if (finish[tile]) begin
          read_pointer_q[tile] <= (read_pointer_q[tile] == LAST) ? '0 : read_pointer_q[tile] + 1'b1;
        end
        waiting_q[tile] <= waiting_q[tile] + (POINTER_BITS + 1)'(request[tile]) - (POINTER_BITS + 1)'(finish[tile]);
      end
    end

    always_ff @(posedge clk) begin
      if (request[tile]) begin
        entry_q[tile][write_pointer_q[tile]] <= {request_chunk[tile], request_bank[tile]};
      end
    end
  end

  // READ ENGINE
  // A request is answered with LANES reads in lane order. The two tiles take turns by request
  // when both can be answered, and a buffer write holds the engine for that cycle.
  logic                 active_q;
  logic                 tile_q;
  logic                 last_tile_q;
  logic [LANE_BITS-1:0] lane_q;
  logic [5:0]           index_q;
  logic [BANK_BITS-1:0] bank_q;

  logic                 pick;
  logic                 current_tile;
  logic [LANE_BITS-1:0] current_lane;
  logic [5:0]           current_index;
  logic [BANK_BITS-1:0] current_bank;
  logic [1:0]           head_chunk;
  logic                 issue;
  logic                 last_lane;

  always_comb begin
    if (pending == 2'b11) begin
      pick = !last_tile_q;
    end else begin
      pick = pending[1];
    end
  end

  assign head_chunk = queue_head[pick][ENTRY_BITS-1 -: 2];
  assign current_tile = active_q ? tile_q : pick;
  assign current_lane = active_q ? lane_q : '0;
  assign current_index = active_q ? index_q : 6'(head_chunk * LANES);
  assign current_bank = active_q ? bank_q : queue_head[pick][BANK_BITS-1:0];

  assign issue = !write_valid && (active_q || (pending != '0));
  assign last_lane = (current_lane == LANE_BITS'(LANES - 1));

  always_comb begin
    finish = '0;
    finish[current_tile] = issue && last_lane;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      tile_q <= 1'b0;
      last_tile_q <= 1'b0;
      lane_q <= '0;
      index_q <= '0;
      bank_q <= '0;
    end else if (issue) begin
      active_q <= !last_lane;
      tile_q <= current_tile;
      lane_q <= current_lane + 1'b1;
      index_q <= current_index + 1'b1;
      bank_q <= current_bank;
      if (last_lane) begin
        last_tile_q <= current_tile;
      end
    end
  end

  // BUFFER PINS
  logic       enable_q;
  logic       write_q;
  logic [7:0] address_q;
  logic       data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= write_valid || issue;
      write_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= write_valid ? write_address : {slice_q[current_tile][2:1], current_index};
  end

  akaroa_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sram_write_data <= write_data;
  end

  assign sram_enable = enable_q;
  assign sram_write = write_q;
  assign sram_address = address_q;

  // FEED TAGS
  // Tags are delayed to the cycle in which the buffer drives the word.
  logic [1:0]           tag_valid_q;
  logic [BANK_BITS-1:0] tag_bank_q;
  logic [LANE_BITS-1:0] tag_lane_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid_q <= '0;
      feed_valid <= '0;
    end else begin
      tag_valid_q <= issue ? (2'b01 << current_tile) : 2'b00;
      feed_valid <= tag_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    tag_bank_q <= current_bank;
    tag_lane_q <= current_lane;
    feed_bank <= tag_bank_q;
    feed_lane <= tag_lane_q;
  end

endmodule
