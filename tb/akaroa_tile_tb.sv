module akaroa_tile_tb;

  import akaroa_pkg::*;
  import akaroa_tb_pkg::*;

  localparam int L = LANES;
  localparam int CASE_LINES = 65536;
  localparam int MAX_SLICES = 512;

  // RUN SETTINGS
  string test_name;
  string case_path;
  int unsigned seed;
  int chunk_delay_max;      // cycles before the first word of an answer
  int chunk_gap_pct;        // chance of an idle cycle between two words of an answer
  int collection_gap_pct;
  int start_delay_max;
  int older_pct;            // chance per cycle of offering an older record, 100 is continuous
  int ready_pct;
  bit ready_stretches;
  bit chunks_first;
  bit measure_latency;
  int reset_period;         // every so many slices one is cut by rst_n, 0 for never
  int pulse_period;         // every so many slices one is cut by a reset pulse in test mode
  bit word_with_start;      // a V word along with every slice start, against the feed rules
  bench_random random;

  // CLOCK AND RESET
  // The bench reads the outputs and drives the inputs at the falling edge,
  // using the outputs as they were read at the falling edge before. It thus
  // sees what the tile saw at the rising edge between, and the inputs never
  // change near a rising edge. The kit's clock gate is a latch model, and with
  // inputs driven on the rising edge itself a gated flop can take the next
  // cycle's value.
  real period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  longint cycle = -1;       // index of the last rising edge

  initial begin
    period_ns = 7.14;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // PORTS
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'd0;
  logic cfg_tol = 1'b0;
  logic slice_start = 1'b0;
  logic [10:0] slice_number = '0;
  logic [6:0] slice_hits = '0;
  logic [6:0] slice_useg = '0;
  logic [6:0] slice_vseg = '0;
  logic slice_idle = 1'b0;
  logic slice_done = 1'b0;
  logic feed_u_req = 1'b0;
  logic feed_v_req = 1'b0;
  logic [1:0] feed_u_req_chunk = '0;
  logic [1:0] feed_v_req_chunk = '0;
  logic feed_u_req_bank = 1'b0;
  logic [1:0] feed_v_req_bank = '0;
  logic feed_u_valid;
  logic feed_v_valid;
  logic feed_u_bank;
  logic [1:0] feed_v_bank;
  logic [LANE_BITS-1:0] feed_u_lane;
  logic [LANE_BITS-1:0] feed_v_lane;
  logic [31:0] feed_u_data;
  logic [31:0] feed_v_data;
  logic feed_c_valid = 1'b0;
  logic [5:0] feed_c_index = '0;
  logic [31:0] feed_c_data = '0;
  logic rec_in_valid = 1'b0;
  logic rec_in_ready = 1'b0;
  logic [63:0] rec_in_data = '0;
  logic rec_out_valid = 1'b0;
  logic rec_out_ready = 1'b0;
  logic [63:0] rec_out_data = '0;

  // Outputs as the tile drives them
  logic [3:0] port_scan_out;
  logic port_slice_idle;
  logic port_slice_done;
  logic port_feed_u_req;
  logic [1:0] port_feed_u_req_chunk;
  logic port_feed_u_req_bank;
  logic port_feed_v_req;
  logic [1:0] port_feed_v_req_chunk;
  logic [1:0] port_feed_v_req_bank;
  logic port_rec_in_ready;
  logic port_rec_out_valid;
  logic [63:0] port_rec_out_data;

  always @(negedge clk) begin
    slice_idle <= port_slice_idle;
    slice_done <= port_slice_done;
    feed_u_req <= port_feed_u_req;
    feed_u_req_chunk <= port_feed_u_req_chunk;
    feed_u_req_bank <= port_feed_u_req_bank;
    feed_v_req <= port_feed_v_req;
    feed_v_req_chunk <= port_feed_v_req_chunk;
    feed_v_req_bank <= port_feed_v_req_bank;
    rec_in_ready <= port_rec_in_ready;
    rec_out_valid <= port_rec_out_valid;
    rec_out_data <= port_rec_out_data;
  end

  // DUT
  akaroa_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (port_scan_out),
    .cfg_tol          (cfg_tol),
    .slice_start      (slice_start),
    .slice_number     (slice_number),
    .slice_hits       (slice_hits),
    .slice_useg       (slice_useg),
    .slice_vseg       (slice_vseg),
    .slice_idle       (port_slice_idle),
    .slice_done       (port_slice_done),
    .feed_u_req       (port_feed_u_req),
    .feed_u_req_chunk (port_feed_u_req_chunk),
    .feed_u_req_bank  (port_feed_u_req_bank),
    .feed_v_req       (port_feed_v_req),
    .feed_v_req_chunk (port_feed_v_req_chunk),
    .feed_v_req_bank  (port_feed_v_req_bank),
    .feed_u_valid     (feed_u_valid),
    .feed_u_bank      (feed_u_bank),
    .feed_u_lane      (feed_u_lane),
    .feed_u_data      (feed_u_data[akaroa_pkg::SEGMENT_BITS-1:0]),
    .feed_v_valid     (feed_v_valid),
    .feed_v_bank      (feed_v_bank),
    .feed_v_lane      (feed_v_lane),
    .feed_v_data      (feed_v_data[akaroa_pkg::SEGMENT_BITS-1:0]),
    .feed_c_valid     (feed_c_valid),
    .feed_c_index     (feed_c_index),
    .feed_c_data      (feed_c_data),
    .rec_in_valid     (rec_in_valid),
    .rec_in_ready     (port_rec_in_ready),
    .rec_in_data      (rec_in_data),
    .rec_out_valid    (port_rec_out_valid),
    .rec_out_ready    (rec_out_ready),
    .rec_out_data     (port_rec_out_data)
  );

  // FAILURES
  int failures = 0;

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", failures);
    end
    $finish;
  endtask

  task automatic fail(string message);
    failures++;
    $display("BENCH FAIL at %0t, cycle %0d: %s", $realtime, cycle, message);
    if (failures >= 20) begin
      finish_run();
    end
  endtask

  // RESET AT THE PORTS
  // The tile's own synchronizer keeps its logic in reset for two edges after
  // rst_n rises, so every control output stays low until then, and the tile
  // is idle and ready for a west record from the third edge. In test mode
  // rst_n reaches the flops at once, and the tile is idle at the first edge.
  int release_edges = 0;    // rising clk edges since rst_n rose
  bit reset_at_edge = 1'b0; // rst_n low at the last rising edge
  int resets_checked = 0;
  bit quiet_inputs = 1'b0;  // a reset pulse follows this falling edge
  bit pulse_flush = 1'b0;   // outputs read at the last falling edge came before a pulse

  always @(posedge clk) begin
    reset_at_edge = !rst_n;
    if (!rst_n) begin
      release_edges = 0;
    end else if (release_edges < 1000) begin
      release_edges++;
    end
  end

  always @(negedge clk) begin : reset_rules
    if (reset_at_edge || release_edges <= (test_mode ? 0 : 2)) begin
      if (port_slice_idle || port_slice_done || port_feed_u_req || port_feed_v_req || port_rec_in_ready
          || port_rec_out_valid) begin
        fail($sformatf("output high %0s (idle %0b done %0b requests %0b%0b west ready %0b record valid %0b)",
                       reset_at_edge ? "while rst_n is low" : $sformatf("%0d edges after rst_n rose", release_edges),
                       port_slice_idle, port_slice_done, port_feed_u_req, port_feed_v_req, port_rec_in_ready,
                       port_rec_out_valid));
      end
    end else if (release_edges == (test_mode ? 1 : 3)) begin
      if (!port_slice_idle || !port_rec_in_ready) begin
        fail($sformatf("slice_idle %0b and rec_in_ready %0b at edge %0d after rst_n rose", port_slice_idle,
                       port_rec_in_ready, release_edges));
      end
      resets_checked++;
    end
  end

  // CASE FILE
  logic [127:0] case_lines [CASE_LINES];
  int slice_count = 0;
  logic [10:0] header_number [MAX_SLICES];
  bit header_tol [MAX_SLICES];
  int hit_count [MAX_SLICES];
  int useg_count [MAX_SLICES];
  int vseg_count [MAX_SLICES];
  int useg_first [MAX_SLICES];
  int vseg_first [MAX_SLICES];
  int hit_first [MAX_SLICES];
  int expect_first [MAX_SLICES];
  int expect_count [MAX_SLICES];
  int seen_useg [MAX_SLICES];
  int seen_vseg [MAX_SLICES];
  int seen_hits [MAX_SLICES];
  bit number_in_case [2048];

  function automatic bit append_line(int index, int slice, ref int first [MAX_SLICES], ref int count [MAX_SLICES]);
    if (count[slice] == 0) begin
      first[slice] = index;
    end else if (first[slice] + count[slice] != index) begin
      return 0;
    end
    count[slice]++;
    return 1;
  endfunction

  task automatic read_cases();
    int handle;
    int current;
    logic [7:0] kind;
    logic [63:0] end_record;

    handle = $fopen(case_path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be opened", case_path));
      finish_run();
    end
    $fclose(handle);
    for (int i = 0; i < CASE_LINES; i++) begin
      case_lines[i] = '0;
    end
    $readmemh(case_path, case_lines);

    current = -1;
    for (int i = 0; i < CASE_LINES; i++) begin
      kind = case_lines[i][127:120];
      if (kind == 8'h00) begin
        break;
      end
      if (kind == 8'h10) begin
        current = slice_count;
        slice_count++;
        if (slice_count > MAX_SLICES) begin
          fail("case file holds too many slices");
          finish_run();
        end
        header_number[current] = case_lines[i][58:48];
        header_tol[current] = case_lines[i][47];
        hit_count[current] = case_lines[i][46:40];
        useg_count[current] = case_lines[i][39:33];
        vseg_count[current] = case_lines[i][32:26];
        seen_useg[current] = 0;
        seen_vseg[current] = 0;
        seen_hits[current] = 0;
        expect_count[current] = 0;
        number_in_case[case_lines[i][58:48]] = 1'b1;
      end else if (current < 0) begin
        fail($sformatf("case line %0d comes before the first slice header", i));
      end else if (kind == 8'h11) begin
        if (!append_line(i, current, useg_first, seen_useg)) begin
          fail($sformatf("case line %0d: U words of a slice are not together", i));
        end
      end else if (kind == 8'h12) begin
        if (!append_line(i, current, vseg_first, seen_vseg)) begin
          fail($sformatf("case line %0d: V words of a slice are not together", i));
        end
      end else if (kind == 8'h13) begin
        if (!append_line(i, current, hit_first, seen_hits)) begin
          fail($sformatf("case line %0d: collection words of a slice are not together", i));
        end
      end else if (kind == 8'h14) begin
        if (!append_line(i, current, expect_first, expect_count)) begin
          fail($sformatf("case line %0d: records of a slice are not together", i));
        end
      end else begin
        fail($sformatf("case line %0d has the unknown kind %02h", i, kind));
      end
    end

    // Case sanity
    if (slice_count == 0) begin
      fail($sformatf("case file %s holds no slice", case_path));
    end
    for (int k = 0; k < slice_count; k++) begin
      if (seen_useg[k] != useg_count[k] || seen_vseg[k] != vseg_count[k] || seen_hits[k] != hit_count[k]) begin
        fail($sformatf("case slice %0d: word counts differ from its header", k));
      end
      if (useg_count[k] > 4 * L || vseg_count[k] > 4 * L || hit_count[k] > MAX_HITS) begin
        fail($sformatf("case slice %0d is larger than a tile takes", k));
      end
      if (expect_count[k] == 0) begin
        fail($sformatf("case slice %0d has no end record", k));
      end else begin
        end_record = case_lines[expect_first[k] + expect_count[k] - 1][63:0];
        if (!end_record[63] || end_record[62:52] != header_number[k] || end_record[51:45] != expect_count[k] - 1) begin
          fail($sformatf("case slice %0d: last record is not its end record", k));
        end
      end
    end
    if (failures > 0) begin
      finish_run();
    end
  endtask

  // SLICE STATE
  int active_slice = -1;    // slice in the tile, from its start to its slice_done
  int done_count = 0;
  bit started [MAX_SLICES];
  int expect_next [MAX_SLICES];
  longint start_edge [MAX_SLICES];

  // CHUNK ANSWERS
  // View 0 is U and view 1 is V. An answer is outstanding from its request to
  // the edge that takes its last word.
  int pending_count [2];
  int pending_chunk [2][4];
  int pending_bank [2][4];
  int serving_lane [2];
  int answer_wait [2];
  int answers_done [2];
  logic drive_valid [2];
  logic [1:0] drive_bank [2];
  logic [LANE_BITS-1:0] drive_lane [2];
  logic [31:0] drive_data [2];
  logic start_word = 1'b0;

  assign feed_u_valid = drive_valid[0];
  assign feed_u_bank = drive_bank[0][0];
  assign feed_u_lane = drive_lane[0];
  assign feed_u_data = drive_data[0];
  assign feed_v_valid = drive_valid[1] || start_word;
  assign feed_v_bank = drive_bank[1];
  assign feed_v_lane = drive_lane[1];
  assign feed_v_data = drive_data[1];

  // A lane at or beyond the segment count mostly gets a copy of a real
  // segment of the slice under another hit index, so a tile that used the
  // lane would find crossings that the case does not list. The first such
  // lane often carries the hit index of the last real segment, as a stale
  // buffer word can, so a tile that linked it would mark that hit used.
  function automatic logic [31:0] segment_word(int view, int slice, int index);
    int count;
    int first;
    logic [31:0] word;
    if (slice < 0) begin
      return random.word32();
    end
    count = view == 0 ? useg_count[slice] : vseg_count[slice];
    first = view == 0 ? useg_first[slice] : vseg_first[slice];
    if (index < count) begin
      return case_lines[first + index][31:0];
    end
    if (count == 0 || random.chance(25)) begin
      word = random.word32();
    end else begin
      word = case_lines[first + random.below(count)][31:0];
      word[25:20] = 6'(random.next());
    end
    if (count > 0 && index == count && random.chance(50)) begin
      word[25:20] = case_lines[first + count - 1][25:20];
    end
    return word;
  endfunction

  always @(negedge clk) begin : chunk_feed
    logic request;
    logic [1:0] chunk;
    logic [1:0] bank;
    int limit;

    for (int view = 0; view < 2; view++) begin
      request = view == 0 ? feed_u_req : feed_v_req;
      chunk = view == 0 ? feed_u_req_chunk : feed_v_req_chunk;
      bank = view == 0 ? {1'b0, feed_u_req_bank} : feed_v_req_bank;
      limit = view == 0 ? 1 : 2;

      if (!rst_n || quiet_inputs || pulse_flush) begin
        pending_count[view] = 0;
        serving_lane[view] = 0;
        answer_wait[view] = 0;
        drive_valid[view] <= 1'b0;
        drive_bank[view] <= '0;
        drive_lane[view] <= '0;
        drive_data[view] <= '0;
        continue;
      end

      // Last word taken
      if (drive_valid[view] && drive_lane[view] == LANE_BITS'(L - 1)) begin
        for (int i = 1; i < 4; i++) begin
          pending_chunk[view][i - 1] = pending_chunk[view][i];
          pending_bank[view][i - 1] = pending_bank[view][i];
        end
        pending_count[view]--;
        answers_done[view]++;
        serving_lane[view] = 0;
        answer_wait[view] = random.below(chunk_delay_max + 1);
      end

      // New request
      if (request) begin
        if (active_slice < 0) begin
          fail($sformatf("%s chunk request with no slice in the tile", view == 0 ? "U" : "V"));
        end else if (pending_count[view] >= limit) begin
          fail($sformatf("%s chunk request with %0d already outstanding", view == 0 ? "U" : "V", pending_count[view]));
        end else if (view == 1 && bank == 2'd3) begin
          fail("V chunk request for lane bank 3");
        end else begin
          if (pending_count[view] == 0) begin
            serving_lane[view] = 0;
            answer_wait[view] = random.below(chunk_delay_max + 1);
          end
          pending_chunk[view][pending_count[view]] = chunk;
          pending_bank[view][pending_count[view]] = bank;
          pending_count[view]++;
        end
      end

      // Word for the next edge
      if (pending_count[view] > 0 && serving_lane[view] < L && answer_wait[view] == 0
          && !(serving_lane[view] > 0 && random.chance(chunk_gap_pct))) begin
        drive_valid[view] <= 1'b1;
        drive_bank[view] <= 2'(pending_bank[view][0]);
        drive_lane[view] <= LANE_BITS'(serving_lane[view]);
        drive_data[view] <= segment_word(view, active_slice, pending_chunk[view][0] * L + serving_lane[view]);
        serving_lane[view]++;
      end else begin
        if (pending_count[view] > 0 && answer_wait[view] > 0) begin
          answer_wait[view]--;
        end
        drive_valid[view] <= 1'b0;
        drive_bank[view] <= 2'(random.below(4));
        drive_lane[view] <= LANE_BITS'(random.next());
        drive_data[view] <= random.word32();
      end
    end
  end

  // COLLECTION FEED
  int feed_slice = -1;
  int feed_next = 0;
  longint feed_allowed = 0;
  int feed_wait_limit = 0;
  longint hit_edge [MAX_SLICES][MAX_HITS];

  always @(negedge clk) begin : collection_feed
    bit chunks_ready;

    if (feed_c_valid && feed_slice >= 0) begin
      hit_edge[feed_slice][feed_c_index] = cycle;
    end

    // In the latency run the first chunk pair is in before any hit.
    chunks_ready = 1'b1;
    if (chunks_first && feed_slice >= 0 && useg_count[feed_slice] > 0 && vseg_count[feed_slice] > 0) begin
      if (answers_done[0] == 0 || answers_done[1] == 0) begin
        chunks_ready = 1'b0;
        feed_allowed = cycle + 4;
        if (cycle > start_edge[feed_slice] + feed_wait_limit) begin
          fail($sformatf("slice %0d: first chunk pair not loaded %0d cycles after the start",
                         header_number[feed_slice], feed_wait_limit));
          feed_wait_limit = 1 << 30;
        end
      end
    end

    if (rst_n && !quiet_inputs && feed_slice >= 0 && feed_next < hit_count[feed_slice] && chunks_ready
        && cycle >= feed_allowed
        && !random.chance(collection_gap_pct)) begin
      feed_c_valid <= 1'b1;
      feed_c_index <= 6'(feed_next);
      feed_c_data <= case_lines[hit_first[feed_slice] + feed_next][31:0];
      feed_next++;
    end else begin
      feed_c_valid <= 1'b0;
      feed_c_index <= 6'(random.next());
      feed_c_data <= random.word32();
    end
  end

  // SLICE STARTS
  task automatic drive_header_noise();
    slice_start <= 1'b0;
    slice_number <= 11'(random.next());
    slice_hits <= 7'(random.next());
    slice_useg <= 7'(random.next());
    slice_vseg <= 7'(random.next());
    cfg_tol <= random.chance(50);
  endtask

  // RESET IN MID-SLICE
  // The reset empties the tile, so every record still inside it is lost and
  // no slice started so far may send another one.
  int resets_done = 0;

  task automatic cut_slice(int k);
    int wait_cycles;
    wait_cycles = random.between(5, 300);
    while (wait_cycles > 0 && active_slice == k) begin
      @(negedge clk);
      drive_header_noise();
      wait_cycles--;
    end
    if (active_slice != k) begin
      return;
    end
    rst_n <= 1'b0;
    @(negedge clk);
    drive_header_noise();
    if (active_slice == k) begin
      active_slice = -1;
      done_count++;
    end
    feed_slice = -1;
    for (int i = 0; i <= k; i++) begin
      expect_next[i] = expect_count[i];
    end
    passed_queue.delete();
    resets_done++;
    repeat (15) begin
      @(negedge clk);
      drive_header_noise();
    end
    rst_n <= 1'b1;
  endtask

  // RESET PULSE IN TEST MODE
  // With test_mode high rst_n reaches the flops at once, so a short pulse
  // between two rising edges empties the tile with no edge inside it. The
  // pulse comes once the first chunks and collection words are in, so the
  // tile is most likely sweeping. The inputs are idle at the edge before it,
  // and the outputs read just before it are dropped.
  int pulses_done = 0;

  task automatic pulse_slice(int k);
    int wait_cycles;
    wait_cycles = 2000;
    while (active_slice == k && wait_cycles > 0 && !(answers_done[0] > 0 && answers_done[1] > 0 && feed_next > 0)) begin
      @(negedge clk);
      drive_header_noise();
      wait_cycles--;
    end
    wait_cycles = random.below(8);
    while (wait_cycles > 0 && active_slice == k) begin
      @(negedge clk);
      drive_header_noise();
      wait_cycles--;
    end
    if (active_slice != k) begin
      return;
    end
    quiet_inputs = 1'b1;
    @(negedge clk);
    drive_header_noise();
    #(period_ns / 8.0) rst_n = 1'b0;
    #(period_ns / 8.0) rst_n = 1'b1;
    quiet_inputs = 1'b0;
    pulse_flush = 1'b1;
    if (active_slice == k) begin
      active_slice = -1;
      done_count++;
    end
    feed_slice = -1;
    for (int i = 0; i <= k; i++) begin
      expect_next[i] = expect_count[i];
    end
    passed_queue.delete();
    pulses_done++;
    @(negedge clk);
    drive_header_noise();
    #(period_ns / 8.0) pulse_flush = 1'b0;
  endtask

  task automatic run_slices();
    int delay;
    for (int k = 0; k < slice_count; k++) begin
      delay = random.below(start_delay_max + 1);
      do begin
        @(negedge clk);
        drive_header_noise();
        if (slice_idle && active_slice < 0 && delay > 0) begin
          delay--;
        end
      end while (!(slice_idle && active_slice < 0 && delay == 0));

      slice_start <= 1'b1;
      slice_number <= header_number[k];
      slice_hits <= 7'(hit_count[k]);
      slice_useg <= 7'(useg_count[k]);
      slice_vseg <= 7'(vseg_count[k]);
      cfg_tol <= header_tol[k];
      start_word <= word_with_start;
      active_slice = k;
      started[k] = 1'b1;
      start_edge[k] = cycle + 1;
      answers_done[0] = 0;
      answers_done[1] = 0;
      feed_slice = k;
      feed_next = 0;
      feed_allowed = cycle + 2 + random.below(start_delay_max + 1);
      feed_wait_limit = 400;
      @(negedge clk);
      drive_header_noise();
      start_word <= 1'b0;
      @(negedge clk);
      drive_header_noise();
      if (slice_idle && rst_n) begin
        fail($sformatf("slice_idle still high in the cycle after the start of slice %0d", header_number[k]));
      end
      if (reset_period > 0 && k % reset_period == reset_period - 1) begin
        cut_slice(k);
      end
      if (pulse_period > 0 && k % pulse_period == pulse_period - 1 && hit_count[k] > 0 && useg_count[k] > 0
          && vseg_count[k] > 0) begin
        pulse_slice(k);
      end
    end
  endtask

  always @(negedge clk) begin : done_monitor
    if (rst_n && !pulse_flush && slice_done) begin
      if (active_slice < 0) begin
        fail("slice_done with no slice in the tile");
      end else begin
        if (pending_count[0] != 0 || pending_count[1] != 0) begin
          fail($sformatf("slice %0d done with chunk answers outstanding", header_number[active_slice]));
        end
        if (feed_slice == active_slice && feed_next < hit_count[active_slice]) begin
          fail($sformatf("slice %0d done before all its collection words were sent", header_number[active_slice]));
        end
        done_count++;
        active_slice = -1;
      end
    end
  end

  // OLDER RECORDS
  bit older_enabled = 1'b1;
  logic [63:0] passed_queue [$];
  int older_sent = 0;

  function automatic logic [63:0] older_record();
    logic [63:0] record;
    logic [10:0] number;
    record = random.word64();
    do begin
      number = 11'(random.next());
    end while (number_in_case[number]);
    record[62:52] = number;
    return record;
  endfunction

  always @(negedge clk) begin : older_feed
    if (!rst_n || quiet_inputs || pulse_flush) begin
      rec_in_valid <= 1'b0;
    end else begin
      if (rec_in_valid && rec_in_ready) begin
        passed_queue.push_back(rec_in_data);
        older_sent++;
      end
      if (rec_in_valid && !rec_in_ready) begin
        rec_in_valid <= 1'b1;
      end else if (older_enabled && random.chance(older_pct)) begin
        rec_in_valid <= 1'b1;
        rec_in_data <= older_record();
      end else begin
        rec_in_valid <= 1'b0;
        rec_in_data <= random.word64();
      end
    end
  end

  // RECORD CHECK
  bit held_valid = 1'b0;
  logic [63:0] held_data;
  int ready_left = 0;
  bit force_ready = 1'b0;
  int last_hit [MAX_SLICES];
  int worst_latency = -1;
  int latency_samples = 0;
  int own_records = 0;

  function automatic bit one_pass(int k);
    return useg_count[k] > 0 && vseg_count[k] > 0 && hit_count[k] > 0 && useg_count[k] <= L && vseg_count[k] <= L;
  endfunction

  task automatic note_latency(int k, logic [63:0] record);
    logic [31:0] word;
    int latency;
    for (int c = last_hit[k] + 1; c < hit_count[k]; c++) begin
      word = case_lines[hit_first[k] + c][31:0];
      if (word[31:23] == record[49:41] && word[22:21] == record[51:50] && word[20:11] == record[40:31]) begin
        last_hit[k] = c;
        latency = int'(cycle - hit_edge[k][c] - 1);
        latency_samples++;
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
        if (latency > 6) begin
          fail($sformatf("record %s left %0d cycles after its hit was tested", record_text(record), latency));
        end
        return;
      end
    end
  endtask

  task automatic take_record(logic [63:0] record);
    logic [10:0] number;
    logic [63:0] expected;
    int k;

    number = record_slice(record);
    if (!number_in_case[number]) begin
      if (passed_queue.size() == 0) begin
        fail($sformatf("record %s of no slice of the case was never sent on rec_in", record_text(record)));
      end else begin
        expected = passed_queue.pop_front();
        if (record != expected) begin
          fail($sformatf("passed record %s, expected %s", record_text(record), record_text(expected)));
        end
      end
      return;
    end

    k = -1;
    for (int i = 0; i < slice_count; i++) begin
      if (header_number[i] == number && started[i] && expect_next[i] < expect_count[i]) begin
        k = i;
        break;
      end
    end
    if (k < 0) begin
      fail($sformatf("record %s of a slice that is not started or already ended", record_text(record)));
      return;
    end

    own_records++;
    expected = case_lines[expect_first[k] + expect_next[k]][63:0];
    expect_next[k]++;
    if (record != expected) begin
      fail($sformatf("slice %0d record %0d is %s, expected %s", number, expect_next[k] - 1,
                     record_text(record), record_text(expected)));
    end
    if (measure_latency && !record[63] && one_pass(k)) begin
      note_latency(k, record);
    end
  endtask

  always @(negedge clk) begin : record_check
    if (!rst_n || pulse_flush) begin
      held_valid = 1'b0;
    end else begin
      if (held_valid && !(rec_out_valid && rec_out_data == held_data)) begin
        fail("rec_out_valid fell or rec_out_data changed before the record was taken");
      end
      held_valid = rec_out_valid && !rec_out_ready;
      held_data = rec_out_data;
      if (rec_out_valid && rec_out_ready) begin
        take_record(rec_out_data);
      end

      // Ready for the next edge
      if (force_ready) begin
        rec_out_ready <= 1'b1;
      end else if (ready_stretches) begin
        if (ready_left == 0) begin
          if (rec_out_ready) begin
            rec_out_ready <= 1'b0;
            ready_left = random.between(60, 400);
          end else begin
            rec_out_ready <= 1'b1;
            ready_left = random.between(20, 200);
          end
        end else begin
          ready_left--;
        end
      end else begin
        rec_out_ready <= random.chance(ready_pct);
      end
    end
  end

  // SETTINGS
  task automatic read_settings();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_path)) begin
      case (test_name)
        "stall": case_path = "tests/cases/tile_full.hex";
        "reset", "pulse": case_path = "tests/cases/tile_random.hex";
        default: case_path = {"tests/cases/tile_", test_name, ".hex"};
      endcase
    end
    random = new(seed);
    ready_stretches = 1'b0;
    chunks_first = 1'b0;
    measure_latency = 1'b0;
    reset_period = 0;
    pulse_period = 0;
    word_with_start = $test$plusargs("word_with_start");

    case (test_name)
      "random", "reset", "pulse": begin
        reset_period = test_name == "reset" ? 3 : 0;
        pulse_period = test_name == "pulse" ? 2 : 0;
        test_mode = test_name == "pulse";
        chunk_delay_max = 6;
        chunk_gap_pct = 20;
        collection_gap_pct = 30;
        start_delay_max = 12;
        older_pct = 25;
        ready_pct = 70;
      end
      "passes": begin
        // Back-to-back pass boundaries need prompt answers and no gaps.
        chunk_delay_max = 0;
        chunk_gap_pct = 0;
        collection_gap_pct = 0;
        start_delay_max = 0;
        older_pct = 10;
        ready_pct = 100;
      end
      "full": begin
        chunk_delay_max = 3;
        chunk_gap_pct = 10;
        collection_gap_pct = 10;
        start_delay_max = 4;
        older_pct = 30;
        ready_pct = 85;
      end
      "links": begin
        // Prompt answers keep the collection hits of a pass in consecutive cycles.
        chunk_delay_max = 1;
        chunk_gap_pct = 0;
        collection_gap_pct = 0;
        start_delay_max = 2;
        older_pct = 20;
        ready_pct = 95;
      end
      "latency": begin
        chunk_delay_max = 0;
        chunk_gap_pct = 0;
        collection_gap_pct = 0;
        start_delay_max = 0;
        older_pct = 100;
        ready_pct = 100;
        chunks_first = 1'b1;
        measure_latency = 1'b1;
      end
      "stall": begin
        chunk_delay_max = 4;
        chunk_gap_pct = 10;
        collection_gap_pct = 10;
        start_delay_max = 4;
        older_pct = 30;
        ready_pct = 100;
        ready_stretches = 1'b1;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    $display("test %s, seed %0d, cases %s, L %0d, clock %0.3f ns", test_name, seed, case_path, L, period_ns);
  endtask

  // WATCHDOG
  initial begin : watchdog
    longint limit;
    wait (slice_count > 0);
    limit = 64'(slice_count) * (ready_stretches ? 8000 : 4000) + 10000;
    while (cycle < limit) begin
      @(negedge clk);
    end
    fail($sformatf("watchdog: run not finished after %0d cycles (%0d of %0d slices done)", limit, done_count, slice_count));
    finish_run();
  end

  // MAIN
  function automatic int records_left();
    int left;
    left = 0;
    for (int k = 0; k < slice_count; k++) begin
      left += expect_count[k] - expect_next[k];
    end
    return left;
  endfunction

  initial begin : main
    $timeformat(-9, 2, " ns", 0);
    read_settings();
    read_cases();
    for (int k = 0; k < slice_count; k++) begin
      started[k] = 1'b0;
      expect_next[k] = 0;
      last_hit[k] = -1;
    end

    // Reset
    #1 rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n <= 1'b1;

    run_slices();

    while (done_count < slice_count) begin
      @(negedge clk);
    end
    older_enabled = 1'b0;
    while (records_left() > 0 || passed_queue.size() > 0 || rec_in_valid) begin
      @(negedge clk);
    end

    // Nothing more may come out
    force_ready = 1'b1;
    repeat (64) @(negedge clk);
    if (held_valid || rec_out_valid) begin
      fail("record left over after the last expected one");
    end

    $display("%0d slices, %0d own records, %0d older records passed, %0d resets, %0d pulses", slice_count, own_records,
             older_sent, resets_done, pulses_done);
    if (reset_period > 0 && resets_done == 0 || pulse_period > 0 && pulses_done == 0) begin
      fail("no reset met a slice in the tile");
    end
    if (resets_checked != resets_done + 1) begin
      fail($sformatf("%0d reset releases checked at the ports, %0d resets applied", resets_checked, resets_done + 1));
    end
    if (measure_latency) begin
      if (latency_samples == 0) begin
        fail("no crossing of a one-pass slice to measure the record latency on");
      end
      $display("FIGURE record_latency %0d", worst_latency);
    end
    finish_run();
  end

endmodule
