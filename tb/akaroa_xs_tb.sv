module akaroa_xs_tb;

  import akaroa_pkg::*;
  import akaroa_tb_pkg::*;

  localparam int CASE_LINES = 65536;
  localparam int APB_TIMEOUT = 256;         // pclk cycles
  localparam int BUS_NONE = 0;
  localparam int BUS_MAIN = 1;
  localparam int BUS_READER = 2;
  localparam int BUS_PULSER = 3;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_DROP_HIT_U = 16'h0010;
  localparam logic [15:0] ADDR_DROP_SLICE = 16'h001C;
  localparam logic [15:0] ADDR_SLICES = 16'h0020;
  localparam logic [15:0] ADDR_CROSSINGS = 16'h0024;
  localparam logic [15:0] ADDR_CLEAR = 16'h0028;

  // RUN SETTINGS
  string test_name;
  string case_path;
  int unsigned seed;
  bit ready_random;
  bit ready_stretches;
  bit both_resets;
  bit reset_sweep;
  bit presetn_noise;
  bit print_figures;
  bit print_delays;
  bit judge_growth;         // fail when the second half's delays exceed the first's
  bit stop_at_end;          // RUN cleared after the counters, and IDLE awaited
  int restart_at = 0;       // case line at which the stream is cut by both resets, 0 for never
  bit cut_after_end;        // the cut falls in the cycle after an end record was taken
  int skew_cycles = 0;      // delay of every beat of skew_plane
  int skew_plane = 2;
  bench_random random;

  // CLOCKS
  // The bench reads the outputs and drives the inputs at the falling edge,
  // using the outputs as they were read at the falling edge before. It thus
  // sees what the design saw at the rising edge between, and the inputs never
  // change near a rising edge. The kit's clock gate is a latch model, and with
  // inputs driven on the rising edge itself a gated flop can take the next
  // cycle's value.
  real period_ns;
  real pclk_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint cycle = -1;       // index of the last rising clk edge
  realtime last_clk_rise = 0;
  realtime last_pclk_rise = 0;
  realtime last_pclk_fall = 0;

  initial begin
    period_ns = 7.14;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // The APB clock starts at a phase taken from the seed, so every run meets
  // the two clocks in other relative positions.
  initial begin
    int unsigned phase_seed;
    pclk_ns = 20.0;
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #(1.0 + real'((phase_seed * 2654435761) % 17000) / 1000.0);
    forever begin
      #(pclk_ns / 2.0) pclk = 1'b1;
      #(pclk_ns / 2.0) last_pclk_fall = $realtime;
      pclk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_clk_rise = $realtime;
  end

  always @(posedge pclk) begin
    last_pclk_rise = $realtime;
  end

  function automatic bit near_edge(realtime last_rise, real period);
    realtime since;
    since = $realtime - last_rise;
    return since < 0.25 || period - since < 0.25;
  endfunction

  // PORTS
  // Resets go to the ports at once. The checks use their values as read
  // together with the outputs.
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic rst_n_read = 1'b1;
  logic presetn_read = 1'b1;
  bit rst_seen = 1'b0;      // no output is judged before its reset has acted
  bit presetn_seen = 1'b0;
  bit rst_seen_read = 1'b0;
  bit presetn_seen_read = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic hit_valid [3];
  logic hit_ready [3];
  logic [31:0] hit_data [3];
  logic hit_last [3];
  logic rec_tvalid = 1'b0;
  logic rec_tready = 1'b0;
  logic [63:0] rec_tdata = '0;
  logic rec_tlast = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata = '0;
  logic apb_pready = 1'b0;
  logic apb_pslverr = 1'b0;

  // Outputs as the design drives them
  logic [19:0] port_scan_out;
  logic port_hit_u_tready;
  logic port_hit_v_tready;
  logic port_hit_c_tready;
  logic port_rec_tvalid;
  logic [63:0] port_rec_tdata;
  logic port_rec_tlast;
  logic [31:0] port_apb_prdata;
  logic port_apb_pready;
  logic port_apb_pslverr;

  always @(negedge clk) begin
    rst_seen_read <= rst_seen;
    rst_n_read <= rst_n;
    hit_ready[0] <= port_hit_u_tready;
    hit_ready[1] <= port_hit_v_tready;
    hit_ready[2] <= port_hit_c_tready;
    rec_tvalid <= port_rec_tvalid;
    rec_tdata <= port_rec_tdata;
    rec_tlast <= port_rec_tlast;
  end

  always @(negedge pclk) begin
    presetn_seen_read <= presetn_seen;
    presetn_read <= presetn;
    apb_prdata <= port_apb_prdata;
    apb_pready <= port_apb_pready;
    apb_pslverr <= port_apb_pslverr;
  end

  // DUT
  akaroa_xs dut (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (port_scan_out),
    .hit_u_tvalid (hit_valid[0]),
    .hit_u_tready (port_hit_u_tready),
    .hit_u_tdata  (hit_data[0]),
    .hit_u_tlast  (hit_last[0]),
    .hit_v_tvalid (hit_valid[1]),
    .hit_v_tready (port_hit_v_tready),
    .hit_v_tdata  (hit_data[1]),
    .hit_v_tlast  (hit_last[1]),
    .hit_c_tvalid (hit_valid[2]),
    .hit_c_tready (port_hit_c_tready),
    .hit_c_tdata  (hit_data[2]),
    .hit_c_tlast  (hit_last[2]),
    .rec_tvalid   (port_rec_tvalid),
    .rec_tready   (rec_tready),
    .rec_tdata    (port_rec_tdata),
    .rec_tlast    (port_rec_tlast),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (port_apb_prdata),
    .apb_pready   (port_apb_pready),
    .apb_pslverr  (port_apb_pslverr)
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

  // CASE FILE
  logic [127:0] case_lines [CASE_LINES];
  int line_count = 0;
  logic [47:0] map_word [2][256];
  bit map_given [2][256];
  bit map_used [2][256];    // read by some hit of the stream
  logic [31:0] geometry_word [512];
  bit geometry_given [512];
  bit geometry_used [512];
  bit case_tol = 1'b0;
  int table_writes = 0;
  bit listed [2048];
  int expect_first [2048];
  int expect_count [2048];
  int expect_next [2048];
  bit optional [2048];      // may be dropped while its slot holds an unfinished slice
  bit dropped [2048];       // must send no record
  logic [10:0] listed_numbers [2048];
  int listed_count = 0;
  int counter_lines [$];
  int deadline_lines [$];
  int reset_events = 0;
  longint last_beat_cycle = 0;

  task automatic read_cases();
    bit plane_seen [4];
    int handle;
    logic [7:0] kind;
    logic [10:0] number;
    logic [10:0] previous_number;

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

    previous_number = '0;
    for (int i = 0; i < CASE_LINES; i++) begin
      kind = case_lines[i][127:120];
      if (kind == 8'h00) begin
        line_count = i;
        break;
      end
      case (kind)
        8'h20, 8'h21: begin
          map_word[kind[0]][case_lines[i][71:64]] = case_lines[i][47:0];
          map_given[kind[0]][case_lines[i][71:64]] = 1'b1;
        end
        8'h22: begin
          geometry_word[case_lines[i][72:64]] = case_lines[i][31:0];
          geometry_given[case_lines[i][72:64]] = 1'b1;
        end
        8'h23: begin
          case_tol = case_lines[i][0];
        end
        8'h24: begin
          if (!plane_seen[case_lines[i][105:104]]) begin
            first_slice[case_lines[i][105:104]] = case_lines[i][31:21];
            plane_seen[case_lines[i][105:104]] = 1'b1;
          end
          if (case_lines[i][105:104] == 2'd3) begin
            fail($sformatf("case line %0d: beat on plane 3", i));
          end
          if (64'(case_lines[i][95:64]) < last_beat_cycle) begin
            fail($sformatf("case line %0d: beats out of cycle order", i));
          end
          last_beat_cycle = case_lines[i][95:64];
          if (!case_lines[i][32]) begin
            case (case_lines[i][105:104])
              2'd0: map_used[0][case_lines[i][17:10]] = 1'b1;
              2'd1: map_used[1][case_lines[i][17:10]] = 1'b1;
              default: geometry_used[case_lines[i][18:10]] = 1'b1;
            endcase
          end
        end
        8'h25: begin
          if (case_lines[i][71:64] == 8'd1 || case_lines[i][71:64] == 8'd6) begin
            reset_events++;
          end else if (case_lines[i][71:64] < 8'd2 || case_lines[i][71:64] > 8'd8) begin
            fail($sformatf("case line %0d: unknown control event %0d", i, case_lines[i][71:64]));
          end
        end
        8'h26: begin
          number = case_lines[i][62:52];
          if (listed[number]) begin
            if (expect_first[number] + expect_count[number] != i || number != previous_number) begin
              fail($sformatf("case line %0d: records of slice %0d are not together", i, number));
            end
            if (case_lines[i - 1][63]) begin
              fail($sformatf("case line %0d: record of slice %0d after its end record", i, number));
            end
          end else begin
            listed[number] = 1'b1;
            listed_numbers[listed_count] = number;
            listed_count++;
            expect_first[number] = i;
            expect_count[number] = 0;
            expect_next[number] = 0;
          end
          expect_count[number]++;
          previous_number = number;
        end
        8'h27: begin
          counter_lines.push_back(i);
        end
        8'h28: begin
          optional[case_lines[i][10:0]] = 1'b1;
        end
        8'h2A: begin
          dropped[case_lines[i][10:0]] = 1'b1;
        end
        8'h29: begin
          deadline_lines.push_back(i);
        end
        default: begin
          fail($sformatf("case line %0d has the unknown kind %02h", i, kind));
        end
      endcase
    end

    for (int view = 0; view < 2; view++) begin
      for (int channel = 0; channel < 256; channel++) begin
        if (map_used[view][channel] && !map_given[view][channel]) begin
          fail($sformatf("case reads %s channel %0d, which it does not give", view == 0 ? "U" : "V", channel));
        end
        if (map_used[view][channel]) begin
          table_writes += 3;
        end
      end
    end
    for (int wire_number = 0; wire_number < 512; wire_number++) begin
      if (geometry_used[wire_number] && !geometry_given[wire_number]) begin
        fail($sformatf("case reads collection wire %0d, which it does not give", wire_number));
      end
      if (geometry_used[wire_number]) begin
        table_writes++;
      end
    end
    for (int s = 0; s < listed_count; s++) begin
      number = listed_numbers[s];
      if (!case_lines[expect_first[number] + expect_count[number] - 1][63]) begin
        fail($sformatf("case slice %0d does not end with its end record", number));
      end
    end
    for (int n = 0; n < 2048; n++) begin
      if (optional[n] && !listed[n]) begin
        fail($sformatf("case marks slice %0d as optional but gives no records for it", n));
      end
    end
    foreach (deadline_lines[i]) begin
      number = case_lines[deadline_lines[i]][10:0];
      if (!listed[number] || optional[number]) begin
        fail($sformatf("case gives slice %0d a deadline but no records, or marks it as optional", number));
      end
    end
    if (line_count == 0) begin
      fail($sformatf("case file %s is empty", case_path));
    end
    if (failures > 0) begin
      finish_run();
    end
  endtask

  // APB MASTER
  // One master serves the main sequence, a background reader and the presetn
  // pulser. The pulser cuts accesses of the reader short on purpose.
  int bus_owner = BUS_NONE;
  bit main_waiting = 1'b0;
  bit main_sequence = 1'b0;
  bit presetn_busy = 1'b0;
  int access_cycles = 0;      // pclk cycles of the last access that ended
  logic [31:0] ctrl_value = '0;

  task automatic bus_acquire(int who);
    if (who == BUS_MAIN) begin
      main_waiting = 1'b1;
    end
    while (!(bus_owner == BUS_NONE && (who == BUS_PULSER || !presetn_busy) && (who == BUS_MAIN || !main_waiting))) begin
      @(negedge pclk);
    end
    bus_owner = who;
    if (who == BUS_MAIN) begin
      main_waiting = 1'b0;
    end
  endtask

  task automatic bus_release();
    bus_owner = BUS_NONE;
  endtask

  task automatic apb_bus_idle();
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= random.chance(50);
    apb_paddr <= 16'(random.next());
    apb_pwdata <= random.word32();
  endtask

  // The access begins at the next falling pclk edge, or at once when called
  // on one. An access that presetn cuts short returns aborted.
  task automatic apb_access(input int who, input bit write, input logic [15:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit aborted);
    bit was_high;
    int waits;

    bus_acquire(who);
    if ($realtime != last_pclk_fall) begin
      @(negedge pclk);
    end
    error = 1'b0;
    aborted = 1'b0;
    read_data = '0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    was_high = presetn;
    @(negedge pclk or negedge presetn);
    if (was_high && !presetn) begin
      aborted = 1'b1;
    end else begin
      apb_penable <= 1'b1;
      waits = 0;
      forever begin
        was_high = presetn;
        @(negedge pclk or negedge presetn);
        if (was_high && !presetn) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready) begin
          error = apb_pslverr;
          read_data = apb_prdata;
          break;
        end
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB %s of %04h not answered in %0d pclk cycles", write ? "write" : "read", address, APB_TIMEOUT));
          error = 1'b1;
          break;
        end
      end
      access_cycles = waits + 2;
    end
    apb_bus_idle();
    bus_release();
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit aborted;
    apb_access(BUS_MAIN, 1'b1, address, data, unused, error, aborted);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    apb_access(BUS_MAIN, 1'b0, address, '0, data, error, aborted);
  endtask

  task automatic write_ok(input logic [15:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error) begin
      fail($sformatf("APB write of %08h to %04h ended with PSLVERR", data, address));
    end
    if (address == ADDR_CTRL && !error) begin
      ctrl_value = data & 32'h3;
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error) begin
      fail($sformatf("APB read of %04h ended with PSLVERR", address));
    end else if ((data & mask) != (expected & mask)) begin
      fail($sformatf("APB read of %04h gave %08h, expected %08h (mask %08h)", address, data, expected, mask));
    end
  endtask

  task automatic write_refused(input logic [15:0] address, input logic [31:0] data, input string why);
    bit error;
    apb_write(address, data, error);
    if (!error) begin
      fail($sformatf("APB write of %04h was accepted %s", address, why));
    end
  endtask

  task automatic read_refused(input logic [15:0] address, input string why);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (!error) begin
      fail($sformatf("APB read of %04h was accepted %s", address, why));
    end
  endtask

  // APB RULES
  int presetn_edges = 0;    // rising pclk edges since presetn rose
  int presetn_edges_read = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      presetn_edges = 0;
    end else if (presetn_edges < 1000) begin
      presetn_edges++;
    end
  end

  // The synchronizer holds the slave in reset until the second edge after
  // presetn rises.
  always @(negedge pclk) begin : apb_rules
    presetn_edges_read <= presetn_edges;
    if (presetn_seen_read && (!presetn_read || presetn_edges_read <= 1)) begin
      if (!(apb_pready && apb_pslverr)) begin
        fail("PREADY and PSLVERR not both high while presetn holds the APB slave in reset");
      end
    end
  end

  // RESETS
  real rst_length_ns;
  real presetn_length_ns;
  // A reset edge never falls within a quarter nanosecond of a rising clock
  // edge, so the bench counts the same edges as the synchronizers.
  task automatic random_phase();
    #(real'(random.between(100, 6900)) / 1000.0);
    while (near_edge(last_clk_rise, period_ns) || near_edge(last_pclk_rise, pclk_ns)) begin
      #0.3;
    end
  endtask

  // Both lengths are the minimum of the specification.
  task automatic pulse_resets(bit main_reset, bit apb_reset);
    if (main_reset) begin
      rst_n = 1'b0;
      rst_seen = 1'b1;
    end
    if (apb_reset) begin
      presetn = 1'b0;
      presetn_seen = 1'b1;
    end
    fork
      begin
        if (main_reset) begin
          #(rst_length_ns);
          rst_n = 1'b1;
        end
      end
      begin
        if (apb_reset) begin
          #(presetn_length_ns);
          presetn = 1'b1;
        end
      end
    join
  endtask

  // Returns in the first pclk cycle after the presetn synchronizer releases
  task automatic wait_presetn_synchronized();
    while (!(presetn && presetn_edges >= 2)) begin
      @(negedge pclk);
    end
  endtask

  task automatic wait_rst_settled();
    repeat (4) @(negedge clk);
    repeat (4) @(negedge pclk);
  endtask

  // HIT STREAMS
  typedef struct packed {
    longint target;
    logic [1:0] plane;
    logic last;
    logic [31:0] data;
  } beat_t;

  beat_t beat_queue [$];
  longint close_edge [3][2048];
  longint first_beat_edge [2048]; // first beat that names the slice, on any plane
  longint open_edge [2048];       // first beat of the slice or of a later one, on any plane
  logic [10:0] open_front;        // latest slice that some plane has opened
  bit open_front_valid = 1'b0;
  logic [10:0] first_slice [3];   // slice of the first beat of each plane
  logic [10:0] junk_slice [3];
  bit ctrl_busy = 1'b0;     // a CTRL write of a timed event is in flight
  bit junk_enabled = 1'b0;
  int junk_beats = 0;

  task automatic note_beat(int plane, logic [31:0] data, logic last, longint sample_edge);
    logic [10:0] number;
    logic [10:0] listed_number;
    number = data[31:21];
    if (first_beat_edge[number] < 0) begin
      first_beat_edge[number] = sample_edge;
    end
    if (!open_front_valid) begin
      open_front = number;
      open_front_valid = 1'b1;
      if (open_edge[number] < 0) begin
        open_edge[number] = sample_edge;
      end
    end
    while (slice_later(number, open_front)) begin
      open_front++;
      if (open_edge[open_front] < 0) begin
        open_edge[open_front] = sample_edge;
      end
    end
    if (last && close_edge[plane][number] < 0) begin
      close_edge[plane][number] = sample_edge;
    end
    for (int s = 0; s < listed_count; s++) begin
      listed_number = listed_numbers[s];
      if (close_edge[plane][listed_number] < 0 && slice_later(number, listed_number)) begin
        close_edge[plane][listed_number] = sample_edge;
      end
    end
  endtask

  always @(negedge clk) begin : hit_driver
    bit driven [3];
    for (int p = 0; p < 3; p++) begin
      driven[p] = 1'b0;
    end
    while (beat_queue.size() > 0 && beat_queue[0].target <= cycle + 1) begin
      if (beat_queue[0].target < cycle + 1) begin
        fail($sformatf("beat for edge %0d could not be driven in time", beat_queue[0].target));
      end else if (driven[beat_queue[0].plane]) begin
        fail("two beats of one plane in one cycle in the case file");
      end else if (ctrl_busy) begin
        fail($sformatf("beat for edge %0d meets a CTRL write, the case leaves too short a gap", beat_queue[0].target));
      end else begin
        driven[beat_queue[0].plane] = 1'b1;
        hit_valid[beat_queue[0].plane] <= 1'b1;
        hit_data[beat_queue[0].plane] <= beat_queue[0].data;
        hit_last[beat_queue[0].plane] <= beat_queue[0].last;
        note_beat(beat_queue[0].plane, beat_queue[0].data, beat_queue[0].last, cycle + 1);
        junk_slice[beat_queue[0].plane] = beat_queue[0].data[31:21];
      end
      void'(beat_queue.pop_front());
    end

    // While RUN is low every beat must be discarded. The bench then sends
    // hits and trailers of the slice that each plane is in, which keeps the
    // slice order.
    for (int p = 0; p < 3; p++) begin
      if (!driven[p] && junk_enabled && random.chance(50)) begin
        hit_valid[p] <= 1'b1;
        hit_data[p] <= {junk_slice[p], 2'(random.next()), 9'(random.next()), 10'(random.next())};
        hit_last[p] <= random.chance(10);
        junk_beats++;
      end else if (!driven[p]) begin
        hit_valid[p] <= 1'b0;
        hit_data[p] <= random.word32();
        hit_last[p] <= random.chance(50);
      end
    end
  end

  // INPUT READY
  int release_edges = 0;    // rising clk edges since rst_n rose
  int release_edges_read = 0;
  longint input_stall_cycles = 0;
  bit pulse_window = 1'b0;  // from a reset pulse in test mode until its synchronizers are full
  bit pulse_flush = 1'b0;   // outputs read at the last falling edge came before the pulse

  always @(posedge clk) begin
    if (!rst_n) begin
      release_edges = 0;
    end else if (release_edges < 1000) begin
      release_edges++;
    end
  end

  // Three edges cover the two synchronizer stages and an output register. Until
  // the synchronizer releases at the second edge, the inputs are not ready.
  always @(negedge clk) begin : input_rules
    release_edges_read <= release_edges;
    if (pulse_window) begin
    end else if (rst_seen_read && (!rst_n_read || release_edges_read <= 2)) begin
      for (int p = 0; p < 3; p++) begin
        if (hit_ready[p]) begin
          fail($sformatf("hit_%s_tready high %0s", p == 0 ? "u" : p == 1 ? "v" : "c",
                         rst_n_read ? $sformatf("%0d edges after rst_n rose", release_edges_read) : "while rst_n is low"));
        end
      end
    end else if (rst_seen_read && release_edges_read >= 3) begin
      if (!(hit_ready[0] && hit_ready[1] && hit_ready[2])) begin
        input_stall_cycles++;
        if (input_stall_cycles <= 5) begin
          fail($sformatf("hit input held off (tready u %0b v %0b c %0b)", hit_ready[0], hit_ready[1], hit_ready[2]));
        end
      end
    end
  end

  // RECORDS
  bit ended [2048];
  longint end_edge [2048];
  longint first_record_edge [2048];
  int end_records_seen = 0;
  int end_taken_count = 0;  // end records taken since power-up
  realtime end_taken_at;    // falling edge after the rising edge that took the last one
  int crossings_seen = 0;
  bit held_valid = 1'b0;
  logic [63:0] held_data;
  int ready_left = 0;
  bit force_ready = 1'b0;
  bit ready_held = 1'b0;    // rec_tready low between two code 5 events
  longint last_record_edge = 0;
  int records_checked = 0;
  int records_total = 0;

  task automatic take_record(logic [63:0] record);
    logic [10:0] number;
    logic [63:0] expected;

    number = record_slice(record);
    last_record_edge = cycle;
    records_total++;
    if (first_record_edge[number] < 0) begin
      first_record_edge[number] = cycle;
    end
    if (ended[number]) begin
      fail($sformatf("record %s after the end record of its slice", record_text(record)));
    end
    if (record_is_end(record)) begin
      ended[number] = 1'b1;
      end_edge[number] = cycle;
      end_records_seen++;
      end_taken_count++;
      end_taken_at = $realtime;
    end else begin
      crossings_seen++;
    end

    if (dropped[number]) begin
      fail($sformatf("record %s of a slice that must be dropped", record_text(record)));
    end
    if (!listed[number]) begin
      return;
    end
    if (expect_next[number] >= expect_count[number]) begin
      fail($sformatf("record %s beyond the expected ones of its slice", record_text(record)));
      return;
    end
    expected = case_lines[expect_first[number] + expect_next[number]][63:0];
    records_checked++;
    if (record != expected) begin
      fail($sformatf("slice %0d record %0d is %s, expected %s", number, expect_next[number],
                     record_text(record), record_text(expected)));
    end
    expect_next[number]++;
  endtask

  always @(negedge clk) begin : record_check
    if (!rst_seen_read) begin
      held_valid = 1'b0;
    end else if (pulse_flush) begin
      held_valid = 1'b0;
      end_records_seen = 0;
      crossings_seen = 0;
      for (int n = 0; n < 2048; n++) begin
        ended[n] = 1'b0;
      end
    end else if (!rst_n_read || release_edges_read <= 2) begin
      if (rec_tvalid) begin
        fail($sformatf("rec_tvalid high %0s", rst_n_read ? $sformatf("%0d edges after rst_n rose", release_edges_read)
                                                         : "while rst_n is low"));
      end
      held_valid = 1'b0;
      end_records_seen = 0;
      crossings_seen = 0;
      for (int n = 0; n < 2048; n++) begin
        ended[n] = 1'b0;
      end
    end else begin
      if (rec_tvalid && !rec_tlast) begin
        fail("rec_tlast low on a record beat");
      end
      if (held_valid && !(rec_tvalid && rec_tdata == held_data)) begin
        fail("rec_tvalid fell or rec_tdata changed before the record was taken");
      end
      held_valid = rec_tvalid && !rec_tready;
      held_data = rec_tdata;
      if (rec_tvalid && rec_tready) begin
        take_record(rec_tdata);
      end
    end

    // Ready for the next edge
    if (force_ready || !(ready_random || ready_stretches || ready_held)) begin
      rec_tready <= 1'b1;
    end else if (ready_held) begin
      rec_tready <= 1'b0;
    end else if (ready_stretches) begin
      if (ready_left == 0) begin
        if (rec_tready) begin
          rec_tready <= 1'b0;
          ready_left = random.between(50, 250);
        end else begin
          rec_tready <= 1'b1;
          ready_left = random.between(150, 400);
        end
      end else begin
        ready_left--;
      end
    end else begin
      rec_tready <= random.chance(80);
    end
  end

  function automatic int listed_left();
    int left;
    left = 0;
    for (int s = 0; s < listed_count; s++) begin
      if (!(optional[listed_numbers[s]] && expect_next[listed_numbers[s]] == 0)) begin
        left += expect_count[listed_numbers[s]] - expect_next[listed_numbers[s]];
      end
    end
    return left;
  endfunction

  // OPTIONAL SLICES
  // An optional slice with no record was dropped, which the bench accepts for
  // two reasons seen at the ports. Either another slice of its slot, named by a
  // beat before the dropped slice was, sent its end record after the dropped
  // slice's first beat, so the slot may still have been busy then. Or the
  // previous slice of its tile sent its end record after the dropped slice had
  // closed on every plane and some plane had opened the slice seven after it,
  // so the slice may have waited for its tile until then.
  int optional_dropped = 0;
  int optional_crossings = 0;
  int slot_drops = 0;
  int tile_drops = 0;

  function automatic bit optional_pending();
    for (int s = 0; s < listed_count; s++) begin
      if (optional[listed_numbers[s]] && expect_next[listed_numbers[s]] == 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // The slot is judged by the order of first beats and not by slice number,
  // because a new run may be numbered behind a stopped one whose slices are
  // still processed.
  function automatic bit slot_was_busy(logic [10:0] number);
    logic [10:0] other;
    longint first;
    first = first_beat_edge[number];
    for (int r = 0; r < listed_count; r++) begin
      other = listed_numbers[r];
      if (other != number && other[2:0] == number[2:0] && ended[other] && first_beat_edge[other] >= 0
          && first_beat_edge[other] < first && end_edge[other] > first) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit tile_was_busy(logic [10:0] number);
    logic [10:0] other;
    logic [10:0] previous;
    longint waited;
    bit found;

    waited = open_edge[11'(number + 11'd7)];
    for (int p = 0; p < 3; p++) begin
      if (close_edge[p][number] < 0) begin
        return 1'b0;
      end
      if (close_edge[p][number] > waited) begin
        waited = close_edge[p][number];
      end
    end
    if (open_edge[11'(number + 11'd7)] < 0) begin
      return 1'b0;
    end

    // Previous slice of the same tile that was processed
    found = 1'b0;
    previous = '0;
    for (int r = 0; r < listed_count; r++) begin
      other = listed_numbers[r];
      if (other[1:0] == number[1:0] && slice_later(number, other) && ended[other]
          && (!found || slice_later(other, previous))) begin
        previous = other;
        found = 1'b1;
      end
    end
    return found && end_edge[previous] > waited;
  endfunction

  task automatic judge_optional();
    logic [10:0] number;
    for (int s = 0; s < listed_count; s++) begin
      number = listed_numbers[s];
      if (!optional[number] || expect_next[number] > 0) begin
        continue;
      end
      if (slot_was_busy(number)) begin
        $display("slice %0d dropped, its slot busy at its first beat", number);
        slot_drops++;
      end else if (tile_was_busy(number)) begin
        $display("slice %0d dropped, waiting for its tile when slice %0d opened", number, 11'(number + 11'd7));
        tile_drops++;
      end else begin
        fail($sformatf("slice %0d dropped although its slot was free at its first beat and its tile was free before slice %0d opened",
                       number, 11'(number + 11'd7)));
      end
      optional_dropped++;
      optional_crossings += expect_count[number] - 1;
    end
    if (optional_dropped > 0) begin
      $display("%0d slices dropped, %0d for a busy slot and %0d waiting for a busy tile", optional_dropped, slot_drops,
               tile_drops);
    end
  endtask

  // A checked slice closed on all three planes and not ended yet
  function automatic bit slice_in_flight();
    logic [10:0] number;
    for (int s = 0; s < listed_count; s++) begin
      number = listed_numbers[s];
      if (close_edge[0][number] >= 0 && close_edge[1][number] >= 0 && close_edge[2][number] >= 0 && !ended[number]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // TABLES AND CONTROL
  // Only the entries that some hit reads before the next rst_n event, or before
  // stop_line, are written. The others cannot change a result, and loading is
  // most of the time of a run.
  task automatic mark_used(int first_line, int stop_line);
    for (int channel = 0; channel < 256; channel++) begin
      map_used[0][channel] = 1'b0;
      map_used[1][channel] = 1'b0;
    end
    for (int wire_number = 0; wire_number < 512; wire_number++) begin
      geometry_used[wire_number] = 1'b0;
    end
    for (int i = first_line; i < line_count && i != stop_line; i++) begin
      if (case_lines[i][127:120] == 8'h25 && (case_lines[i][71:64] == 8'd1 || case_lines[i][71:64] == 8'd6)) begin
        break;
      end
      if (case_lines[i][127:120] == 8'h24 && !case_lines[i][32]) begin
        case (case_lines[i][105:104])
          2'd0: map_used[0][case_lines[i][17:10]] = 1'b1;
          2'd1: map_used[1][case_lines[i][17:10]] = 1'b1;
          default: geometry_used[case_lines[i][18:10]] = 1'b1;
        endcase
      end
    end
  endtask

  task automatic load_tables(int first_line, int stop_line);
    mark_used(first_line, stop_line);
    junk_enabled = 1'b1;
    for (int view = 0; view < 2; view++) begin
      for (int channel = 0; channel < 256; channel++) begin
        if (map_used[view][channel]) begin
          for (int field = 0; field < 3; field++) begin
            write_ok(16'((view == 0 ? 'h1000 : 'h2000) + 16 * channel + 4 * field),
                     32'(map_word[view][channel][16 * field +: 16]));
          end
        end
      end
    end
    for (int wire_number = 0; wire_number < 512; wire_number++) begin
      if (geometry_used[wire_number]) begin
        write_ok(16'('h3000 + 4 * wire_number), geometry_word[wire_number]);
      end
    end

    // Read back a sample
    for (int channel = 0; channel < 256; channel += 37) begin
      for (int view = 0; view < 2; view++) begin
        if (map_used[view][channel]) begin
          read_expect(16'((view == 0 ? 'h1000 : 'h2000) + 16 * channel + 8), 32'(map_word[view][channel][47:32]), 32'hFFFF);
        end
      end
    end
    for (int wire_number = 5; wire_number < 512; wire_number += 61) begin
      if (geometry_used[wire_number]) begin
        read_expect(16'('h3000 + 4 * wire_number), geometry_word[wire_number], 32'hFFFF_FFFF);
      end
    end
    junk_enabled = 1'b0;
  endtask

  task automatic start_solver();
    logic [31:0] value;
    value = {30'd0, case_tol, 1'b1};
    write_ok(ADDR_CTRL, value);
    read_expect(ADDR_STATUS, 32'h1, 32'h1);
    read_refused(16'h3000, "while RUN is set");
  endtask

  // Any table entry the case gives, written with its own value
  task automatic table_entry(output logic [15:0] address, output logic [31:0] data);
    address = 16'h3000;
    data = '0;
    for (int wire_number = 0; wire_number < 512; wire_number++) begin
      if (geometry_used[wire_number]) begin
        address = 16'('h3000 + 4 * wire_number);
        data = geometry_word[wire_number];
        return;
      end
    end
    for (int channel = 0; channel < 256; channel++) begin
      if (map_used[0][channel]) begin
        address = 16'('h1000 + 16 * channel);
        data = 32'(map_word[0][channel][15:0]);
        return;
      end
    end
  endtask

  // REGISTER CHECKS
  task automatic register_checks();
    logic [15:0] bad_addresses [10];
    bad_addresses = '{16'h000C, 16'h002C, 16'h0030, 16'h0FFC, 16'h100C, 16'h1FFC, 16'h200C, 16'h3800, 16'h4000, 16'hFFFC};

    read_expect(ADDR_ID, CHIP_ID, 32'hFFFF_FFFF);
    read_expect(16'h0003, CHIP_ID, 32'hFFFF_FFFF);
    read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
    read_expect(ADDR_STATUS, 32'h2, 32'h3);
    for (int a = 0; a < 6; a++) begin
      read_expect(16'(ADDR_DROP_HIT_U + 4 * a), 32'h0, 32'hFFFF);
    end
    read_expect(ADDR_CLEAR, 32'h0, 32'hFFFF_FFFF);
    write_refused(ADDR_ID, random.word32(), "to a read-only register");
    write_refused(ADDR_STATUS, random.word32(), "to a read-only register");
    for (int a = 0; a < 6; a++) begin
      write_refused(16'(ADDR_DROP_HIT_U + 4 * a), random.word32(), "to a read-only register");
    end
    read_expect(ADDR_ID, CHIP_ID, 32'hFFFF_FFFF);
    for (int a = 0; a < 6; a++) begin
      read_expect(16'(ADDR_DROP_HIT_U + 4 * a), 32'h0, 32'hFFFF);
    end
    write_ok(ADDR_CTRL, 32'hFFFF_FFFE);
    read_expect(ADDR_CTRL, 32'h2, 32'hFFFF_FFFF);
    write_ok(ADDR_CTRL, 32'h0);
    read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
    foreach (bad_addresses[i]) begin
      read_refused(bad_addresses[i], "at an unused address");
      write_refused(bad_addresses[i], random.word32(), "at an unused address");
    end
    write_ok(16'h37FC, 32'hA5A5_A5A5);
    read_expect(16'h37FC, 32'hA5A5_A5A5, 32'hFFFF_FFFF);
    write_ok(16'h1FF8, 32'h0000_83FF);
    read_expect(16'h1FF8, 32'h0000_83FF, 32'hFFFF);
    write_ok(16'h2000, 32'h0000_8201);
    read_expect(16'h2000, 32'h0000_8201, 32'hFFFF);
  endtask

  // RESET CHECKS
  // Called as rst_n rises, so the setup phase is the first whole pclk cycle
  // after it. The write may still be refused, and a refused write leaves no
  // trace.
  task automatic first_access_after_rst_n();
    bit error;
    @(negedge pclk);
    apb_write(ADDR_CTRL, 32'h2, error);
    wait_rst_settled();
    read_expect(ADDR_CTRL, error ? 32'h0 : 32'h2, 32'hFFFF_FFFF);
    write_ok(ADDR_CTRL, 32'h0);
  endtask

  task automatic first_access_after_presetn(logic [31:0] expected_ctrl);
    logic [31:0] data;
    bit error;
    bit aborted;
    wait_presetn_synchronized();
    apb_access(BUS_PULSER, 1'b0, ADDR_CTRL, '0, data, error, aborted);
    if (error || aborted) begin
      fail("CTRL read in the first cycle after the presetn release ended with PSLVERR");
    end else if (data != expected_ctrl) begin
      fail($sformatf("CTRL read %08h after a presetn pulse, expected %08h", data, expected_ctrl));
    end
  endtask

  // A reset in each cycle of a register transfer between the two clocks
  task automatic reset_sweep_checks();
    logic [31:0] data;
    logic [31:0] old_ctrl;
    logic [31:0] new_ctrl;
    bit error;
    bit aborted;
    int transfer_cycles;
    int clk_cycles;

    // Length of one crossing access
    @(negedge pclk);
    apb_read(ADDR_CTRL, data, error);
    transfer_cycles = access_cycles;
    clk_cycles = int'(real'(transfer_cycles) * pclk_ns / period_ns) + 2;
    $display("a CTRL access takes %0d pclk cycles", transfer_cycles);

    // Access while rst_n is held
    rst_n = 1'b0;
    repeat (4) @(negedge pclk);
    read_refused(ADDR_CTRL, "while rst_n is low");
    write_refused(16'h3000, 32'h0, "while rst_n is low");
    read_expect(ADDR_ID, CHIP_ID, 32'hFFFF_FFFF);
    random_phase();
    rst_n = 1'b1;
    wait_rst_settled();

    // rst_n alone
    for (int k = 0; k <= clk_cycles; k++) begin
      @(negedge pclk);
      fork
        apb_write(ADDR_CTRL, 32'h2, error);
        begin
          repeat (k) @(negedge clk);
          random_phase();
          pulse_resets(1'b1, 1'b0);
        end
      join
      wait_rst_settled();
      read_expect(ADDR_CTRL, 32'h0, error ? 32'hFFFF_FFFF : 32'hFFFF_FFFD);
      write_ok(ADDR_CTRL, 32'h2);
      read_expect(ADDR_CTRL, 32'h2, 32'hFFFF_FFFF);
      write_ok(ADDR_CTRL, 32'h0);
    end

    // presetn alone, and both together
    for (int both = 0; both < 2; both++) begin
      for (int k = 0; k <= transfer_cycles; k++) begin
        old_ctrl = ctrl_value;
        new_ctrl = old_ctrl ^ 32'h2;
        main_sequence = 1'b1;
        @(negedge pclk);
        fork
          apb_access(BUS_MAIN, 1'b1, ADDR_CTRL, new_ctrl, data, error, aborted);
          begin
            repeat (k) @(negedge pclk);
            random_phase();
            pulse_resets(both == 1, 1'b1);
          end
        join
        if (!aborted && error) begin
          fail("CTRL write ended with PSLVERR before presetn fell");
        end
        if (both == 1) begin
          wait_rst_settled();
          read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
          ctrl_value = 32'h0;
        end else begin
          wait_presetn_synchronized();
          apb_read(ADDR_CTRL, data, error);
          if (error) begin
            fail("CTRL read in the first cycle after the presetn release ended with PSLVERR");
          end else if (!aborted && data != new_ctrl) begin
            fail($sformatf("CTRL read %08h after a finished write of %08h", data, new_ctrl));
          end else if (data != new_ctrl && data != old_ctrl) begin
            fail($sformatf("CTRL read %08h after a cut write of %08h over %08h", data, new_ctrl, old_ctrl));
          end
          ctrl_value = data;
        end
        write_ok(ADDR_CTRL, ctrl_value ^ 32'h2);
        read_expect(ADDR_CTRL, ctrl_value, 32'hFFFF_FFFF);
        main_sequence = 1'b0;
      end
    end

    // An access in the first cycle after each reset ends, and one three pclk
    // cycles after rst_n, which must be granted
    for (int round = 0; round < 3; round++) begin
      random_phase();
      pulse_resets(1'b1, 1'b0);
      first_access_after_rst_n();

      random_phase();
      pulse_resets(1'b1, 1'b0);
      repeat (3) @(negedge pclk);
      write_ok(ADDR_CTRL, 32'h2);
      read_expect(ADDR_CTRL, 32'h2, 32'hFFFF_FFFF);

      write_ok(ADDR_CTRL, 32'h2);
      random_phase();
      pulse_resets(1'b0, 1'b1);
      first_access_after_presetn(32'h2);

      random_phase();
      fork
        pulse_resets(1'b1, 1'b1);
        begin
          wait (!presetn);
          wait_presetn_synchronized();
          read_expect(ADDR_ID, CHIP_ID, 32'hFFFF_FFFF);
        end
      join
      ctrl_value = 32'h0;
      first_access_after_rst_n();
    end
    wait_rst_settled();
  endtask

  // PRESETN PULSES IN TRAFFIC
  bit stream_done = 1'b0;
  int presetn_pulses = 0;
  int reader_reads = 0;
  int reader_cut = 0;

  task automatic presetn_pulse_in_traffic();
    logic [31:0] data;
    logic [31:0] kept_ctrl;
    bit error;
    bit aborted;

    while (main_sequence || bus_owner == BUS_MAIN || main_waiting || presetn_busy) begin
      @(negedge pclk);
    end
    presetn_busy = 1'b1;
    kept_ctrl = ctrl_value;
    random_phase();
    fork
      pulse_resets(1'b0, 1'b1);
      begin
        // An access while presetn is low ends at once with an error.
        if (!presetn) begin
          apb_access(BUS_PULSER, 1'b1, ADDR_CTRL, kept_ctrl ^ 32'h2, data, error, aborted);
          if (!error || access_cycles != 2) begin
            fail("write during presetn did not end at once with PSLVERR");
          end
        end
      end
    join
    first_access_after_presetn(kept_ctrl);
    presetn_pulses++;
    presetn_busy = 1'b0;
  endtask

  task automatic background_reader();
    logic [31:0] data;
    bit error;
    bit aborted;
    while (!stream_done) begin
      repeat (random.below(6)) @(negedge pclk);
      if (main_sequence || main_waiting) begin
        @(negedge pclk);
        continue;
      end
      apb_access(BUS_READER, 1'b0, ADDR_STATUS, '0, data, error, aborted);
      reader_reads++;
      if (aborted) begin
        reader_cut++;
      end else if (error) begin
        fail("STATUS read in traffic ended with PSLVERR");
      end
    end
  endtask

  task automatic presetn_noise_loop();
    while (!stream_done) begin
      repeat (random.between(300, 900)) @(negedge clk);
      if (!stream_done) begin
        presetn_pulse_in_traffic();
      end
    end
  endtask

  // CONTROL EVENTS
  int refused_writes = 0;

  // In the resets run every second rst_n event takes presetn along.
  int reset_count = 0;

  task automatic reset_event(int line);
    main_sequence = 1'b1;
    reset_count++;
    random_phase();
    if (both_resets && reset_count % 2 == 0) begin
      fork
        pulse_resets(1'b1, 1'b1);
        begin
          wait (!presetn);
          wait_presetn_synchronized();
          read_expect(ADDR_ID, CHIP_ID, 32'hFFFF_FFFF);
        end
      join
    end else begin
      pulse_resets(1'b1, 1'b0);
    end
    ctrl_value = 32'h0;
    first_access_after_rst_n();
    load_tables(line + 1, -1);
    start_solver();
    main_sequence = 1'b0;
  endtask

  // RESET PULSE IN TEST MODE
  // With test_mode high every reset comes straight from its port, so a short
  // rst_n pulse inside one low phase of clk empties the clk domain and the
  // tiles with no clock edge inside it. Test mode also runs the APB flops on
  // clk, so it changes only while both clocks are low and no access is in
  // flight, and it stays high until the synchronizers are full again.
  task automatic both_clocks_low();
    forever begin
      @(negedge clk);
      #0.5;
      if (!pclk && !near_edge(last_pclk_fall, pclk_ns) && $realtime - last_pclk_fall < pclk_ns / 2.0 - 3.0) begin
        break;
      end
    end
  endtask

  task automatic test_pulse_event(int line);
    main_sequence = 1'b1;
    while (bus_owner != BUS_NONE) begin
      @(negedge pclk);
    end
    both_clocks_low();
    test_mode = 1'b1;
    pulse_window = 1'b1;
    #0.5 rst_n = 1'b0;
    #1.0 rst_n = 1'b1;
    pulse_flush = 1'b1;
    @(negedge clk);
    #0.5 pulse_flush = 1'b0;
    repeat (4) @(negedge clk);
    both_clocks_low();
    test_mode = 1'b0;
    repeat (4) @(negedge clk);
    pulse_window = 1'b0;
    ctrl_value = 32'h0;
    first_access_after_rst_n();
    load_tables(line + 1, -1);
    start_solver();
    main_sequence = 1'b0;
  endtask

  task automatic run_clear_event();
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    bit busy;
    int polls;

    main_sequence = 1'b1;
    table_entry(address, data);
    write_ok(ADDR_CTRL, {30'd0, case_tol, 1'b0});
    junk_enabled = 1'b1;
    apb_write(address, data, error);
    busy = slice_in_flight();
    if (busy && !error) begin
      fail($sformatf("table write right after RUN cleared was granted with slices in flight"));
    end
    if (busy) begin
      refused_writes++;
    end

    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status, error);
      polls++;
      if (polls > 2000) begin
        fail("STATUS.IDLE not set after RUN was cleared");
        break;
      end
    end while (error || !status[1]);
    if (status[0]) begin
      fail("STATUS.RUN set after RUN was cleared");
    end
    write_ok(address, data);
    read_expect(address, data, address < 16'h3000 ? 32'hFFFF : 32'hFFFF_FFFF);
    junk_enabled = 1'b0;
    write_ok(ADDR_CTRL, {30'd0, case_tol, 1'b1});
    main_sequence = 1'b0;
  endtask

  // RUN cleared and set again by two CTRL writes in a row. The case gives this
  // only while nothing is in flight and the planes arm, and no beat comes
  // while RUN is low.
  task automatic run_toggle_event();
    main_sequence = 1'b1;
    write_ok(ADDR_CTRL, {30'd0, case_tol, 1'b0});
    write_ok(ADDR_CTRL, {30'd0, case_tol, 1'b1});
    main_sequence = 1'b0;
  endtask

  // TIMED EVENTS
  // Codes 7 and 8 clear and set RUN at their own cycle while the beats go on.
  // A code 8 starts once the CTRL write before it has ended.
  typedef struct packed {
    longint target;
    logic [7:0] code;
  } timed_event_t;

  timed_event_t timed_events [$];

  task automatic timed_controls();
    timed_event_t next_event;
    forever begin
      @(negedge clk);
      if (timed_events.size() == 0 || cycle + 1 < timed_events[0].target) begin
        continue;
      end
      next_event = timed_events.pop_front();
      ctrl_busy = 1'b1;
      write_ok(ADDR_CTRL, {30'd0, case_tol, next_event.code == 8'd8});
      ctrl_busy = 1'b0;
    end
  endtask

  // DEADLINES
  // A slice with a deadline must have sent its end record by the edge of the
  // deadline's cycle. It is judged one edge later, once the records of that
  // edge have been taken.
  typedef struct packed {
    longint target;
    logic [10:0] number;
  } deadline_t;

  deadline_t deadlines [$];
  int deadlines_met = 0;
  longint least_margin = 0;

  task automatic deadline_checks();
    deadline_t next_deadline;
    longint margin;
    forever begin
      @(negedge clk);
      while (deadlines.size() > 0 && cycle > deadlines[0].target) begin
        next_deadline = deadlines.pop_front();
        if (!ended[next_deadline.number] || end_edge[next_deadline.number] > next_deadline.target) begin
          fail($sformatf("slice %0d has no end record by edge %0d, its deadline", next_deadline.number,
                         next_deadline.target));
        end else begin
          margin = next_deadline.target - end_edge[next_deadline.number];
          if (deadlines_met == 0 || margin < least_margin) begin
            least_margin = margin;
          end
          deadlines_met++;
        end
      end
    end
  endtask

  // Runs the stream up to the beat of line stop_line, or to its end when
  // stop_line is negative.
  task automatic run_stream(int stop_line);
    longint base;
    longint offset;
    longint last_target;
    longint event_edge;
    beat_t beat;
    timed_event_t timed;
    deadline_t deadline;
    logic [7:0] kind;
    int position;

    base = cycle + 2;
    offset = 0;
    last_target = base - 1;
    for (int i = 0; i < line_count; i++) begin
      kind = case_lines[i][127:120];
      if (i == stop_line) begin
        break;
      end
      if (kind == 8'h24) begin
        beat.target = base + 64'(case_lines[i][95:64]) + offset;
        beat.plane = case_lines[i][105:104];
        beat.last = case_lines[i][32];
        beat.data = case_lines[i][31:0];
        if (skew_cycles > 0 && beat.plane == 2'(skew_plane)) begin
          beat.target += skew_cycles;
        end
        position = beat_queue.size();
        while (position > 0 && beat_queue[position - 1].target > beat.target) begin
          position--;
        end
        beat_queue.insert(position, beat);
        if (beat.target > last_target) begin
          last_target = beat.target;
        end
      end else if (kind == 8'h29) begin
        deadline.target = base + 64'(case_lines[i][95:64]) + offset;
        deadline.number = case_lines[i][10:0];
        deadlines.push_back(deadline);
      end else if (kind == 8'h25 && (case_lines[i][71:64] == 8'd7 || case_lines[i][71:64] == 8'd8)) begin
        timed.target = base + 64'(case_lines[i][63:32]) + offset;
        timed.code = case_lines[i][71:64];
        timed_events.push_back(timed);
      end else if (kind == 8'h25) begin
        while (beat_queue.size() > 0 || cycle < last_target) begin
          @(negedge clk);
        end
        case (case_lines[i][71:64])
          8'd1: begin
            reset_event(i);
          end
          8'd2: begin
            fork
              presetn_pulse_in_traffic();
            join_none
          end
          8'd3: begin
            run_clear_event();
          end
          8'd4: begin
            run_toggle_event();
          end
          8'd5: begin
            ready_held = !ready_held;
          end
          8'd6: begin
            test_pulse_event(i);
          end
        endcase
        // The next beat must be queued before the driver looks at it.
        @(negedge clk);
        event_edge = cycle + 1;
        offset += event_edge - last_target;
        last_target = event_edge;
      end
    end
    while (beat_queue.size() > 0 || cycle < last_target || timed_events.size() > 0 || ctrl_busy
           || deadlines.size() > 0) begin
      @(negedge clk);
    end
  endtask

  // FINAL STOP
  task automatic stop_and_wait_idle();
    logic [31:0] status;
    bit error;
    int polls;

    write_ok(ADDR_CTRL, {30'd0, case_tol, 1'b0});
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status, error);
      polls++;
    end while ((error || status[1:0] != 2'b10) && polls < 200);
    if (error || status[1:0] != 2'b10) begin
      fail($sformatf("STATUS reads %08h after RUN was cleared at the end, expected IDLE set and RUN clear", status));
    end
  endtask

  // RESET FROM A RANDOM STATE
  // Both resets fall at a beat that the bench draws (see MAIN). The stream is
  // then sent again from its start, and every checked record and counter must
  // come out as from power-up. With cut_after_end they fall
  // after the next end record is taken and before the following rising edge,
  // the cycle in which the design counts that record.
  task automatic cut_after_next_end();
    int ends_before;
    int waited;
    ends_before = end_taken_count;
    waited = 0;
    do begin
      @(negedge clk);
      #0.1;
      waited++;
    end while (end_taken_count == ends_before && waited < 5000);
    if (end_taken_count == ends_before) begin
      fail("no end record was taken within 5000 cycles of the cut point");
      return;
    end
    while (near_edge(last_clk_rise, period_ns) || near_edge(last_pclk_rise, pclk_ns)) begin
      #0.3;
    end
    if (last_clk_rise > end_taken_at) begin
      fail("the cut after an end record missed the cycle in which it is counted");
    end
  endtask

  task automatic restart_stream();
    logic [10:0] number;
    main_sequence = 1'b1;
    if (cut_after_end) begin
      cut_after_next_end();
    end else begin
      random_phase();
    end
    pulse_resets(1'b1, 1'b1);
    ctrl_value = 32'h0;
    first_access_after_rst_n();
    for (int s = 0; s < listed_count; s++) begin
      number = listed_numbers[s];
      expect_next[number] = 0;
      for (int p = 0; p < 3; p++) begin
        close_edge[p][number] = -1;
      end
    end
    for (int p = 0; p < 3; p++) begin
      junk_slice[p] = first_slice[p];
    end
    load_tables(0, -1);
    start_solver();
    main_sequence = 1'b0;
  endtask

  // END OF RUN
  longint counter_value [6];

  task automatic check_counters();
    logic [31:0] data;
    bit error;
    logic [15:0] address;
    logic [15:0] expected;

    for (int a = 0; a < 6; a++) begin
      apb_read(16'(ADDR_DROP_HIT_U + 4 * a), data, error);
      if (error) begin
        fail($sformatf("counter read of %04h ended with PSLVERR", ADDR_DROP_HIT_U + 4 * a));
      end
      counter_value[a] = data;
    end
    foreach (counter_lines[i]) begin
      address = case_lines[counter_lines[i]][79:64];
      expected = case_lines[counter_lines[i]][15:0];
      if (address < ADDR_DROP_HIT_U || address > ADDR_CROSSINGS || address[1:0] != 2'd0) begin
        fail($sformatf("case expects a counter at %04h", address));
        continue;
      end
      case (address)
        ADDR_DROP_SLICE: expected += 16'(optional_dropped);
        ADDR_SLICES: expected -= 16'(optional_dropped);
        ADDR_CROSSINGS: expected -= 16'(optional_crossings);
        default: ;
      endcase
      if (counter_value[(address - ADDR_DROP_HIT_U) / 4][15:0] != expected) begin
        fail($sformatf("counter %04h reads %0d, expected %0d", address, counter_value[(address - ADDR_DROP_HIT_U) / 4][15:0], expected));
      end
    end
    if (counter_value[4][15:0] != 16'(end_records_seen)) begin
      fail($sformatf("SLICES reads %0d, %0d end records were sent", counter_value[4][15:0], end_records_seen));
    end
    if (counter_value[5][15:0] != 16'(crossings_seen)) begin
      fail($sformatf("CROSSINGS reads %0d, %0d crossing records were sent", counter_value[5][15:0], crossings_seen));
    end

    write_ok(ADDR_CLEAR, 32'h1);
    end_records_seen = 0;
    crossings_seen = 0;
    for (int a = 0; a < 6; a++) begin
      read_expect(16'(ADDR_DROP_HIT_U + 4 * a), 32'h0, 32'hFFFF);
    end
  endtask

  localparam int SLICE_INTERVAL_TARGET = 280;

  task automatic print_workload_figures();
    longint worst;
    longint interval;
    longint closed;
    longint dropped;
    logic [10:0] number;

    worst = 0;
    for (int s = 0; s < listed_count; s++) begin
      number = listed_numbers[s];
      closed = close_edge[0][number];
      for (int p = 1; p < 3; p++) begin
        if (close_edge[p][number] > closed) begin
          closed = close_edge[p][number];
        end
      end
      if (close_edge[0][number] < 0 || close_edge[1][number] < 0 || close_edge[2][number] < 0 || !ended[number]) begin
        fail($sformatf("slice %0d has no closing beat on every plane or no end record", number));
        continue;
      end
      interval = (end_edge[number] - closed + 3) / 4;
      if (interval > worst) begin
        worst = interval;
      end
    end
    dropped = counter_value[0][15:0] + counter_value[1][15:0] + counter_value[2][15:0] + counter_value[3][15:0];
    $display("FIGURE slice_interval %0d", worst);
    $display("FIGURE input_stall_cycles %0d", input_stall_cycles);
    $display("FIGURE dropped_hits %0d", dropped);

    // Targets
    if (worst > SLICE_INTERVAL_TARGET) begin
      fail($sformatf("slice_interval %0d is above its target of %0d", worst, SLICE_INTERVAL_TARGET));
    end
    if (input_stall_cycles != 0) begin
      fail($sformatf("input_stall_cycles %0d is above its target of 0", input_stall_cycles));
    end
    if (dropped != 0) begin
      fail($sformatf("dropped_hits %0d is above its target of 0", dropped));
    end
  endtask

  // SLICE DELAYS
  // From a slice's last closing beat to its first record and to its end
  // record. A backlog that builds up shows as a later half of the run whose
  // worst delay exceeds that of the earlier half. Jittered trailers move the
  // halves apart by chance, so the jitter run does not judge them.
  localparam int DELAY_WARMUP = 4;      // slices left out of the halves
  localparam int DELAY_GROWTH = 8;      // cycles

  task automatic print_slice_delays();
    longint closed;
    longint first_delay;
    longint end_delay;
    longint worst_first;
    longint worst_end;
    longint worst_half [2];
    int half;
    logic [10:0] number;

    worst_first = 0;
    worst_end = 0;
    worst_half[0] = 0;
    worst_half[1] = 0;
    for (int s = 0; s < listed_count; s++) begin
      number = listed_numbers[s];
      if (close_edge[0][number] < 0 || close_edge[1][number] < 0 || close_edge[2][number] < 0 || !ended[number]) begin
        fail($sformatf("slice %0d has no closing beat on every plane or no end record", number));
        continue;
      end
      closed = close_edge[0][number];
      for (int p = 1; p < 3; p++) begin
        if (close_edge[p][number] > closed) begin
          closed = close_edge[p][number];
        end
      end
      first_delay = first_record_edge[number] - closed;
      end_delay = end_edge[number] - closed;
      if (first_delay > worst_first) begin
        worst_first = first_delay;
      end
      if (end_delay > worst_end) begin
        worst_end = end_delay;
      end
      if (s >= DELAY_WARMUP) begin
        half = (s - DELAY_WARMUP) * 2 / (listed_count - DELAY_WARMUP);
        if (end_delay > worst_half[half]) begin
          worst_half[half] = end_delay;
        end
      end
    end
    $display("slice delay over %0d slices: worst %0d cycles from the last trailer to the first record, %0d to the end record",
             listed_count, worst_first, worst_end);
    $display("worst delay to the end record: %0d cycles in the first half, %0d in the second", worst_half[0],
             worst_half[1]);
    if (judge_growth && worst_half[1] > worst_half[0] + DELAY_GROWTH) begin
      fail($sformatf("delay to the end record grows from %0d to %0d cycles", worst_half[0], worst_half[1]));
    end
  endtask

  // SETTINGS
  task automatic read_settings();
    string skew_name;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_path)) begin
      case (test_name)
        "stall": case_path = "tests/cases/top_tol1.hex";
        "resets": case_path = "tests/cases/top_reset.hex";
        "random_end": case_path = "tests/cases/top_random.hex";
        default: case_path = {"tests/cases/top_", test_name, ".hex"};
      endcase
    end
    random = new(seed);
    ready_random = 1'b0;
    ready_stretches = 1'b0;
    both_resets = 1'b0;
    reset_sweep = 1'b0;
    presetn_noise = 1'b0;
    print_figures = 1'b0;
    print_delays = 1'b0;
    judge_growth = 1'b0;
    stop_at_end = 1'b0;
    cut_after_end = 1'b0;

    void'($value$plusargs("skew_cycles=%d", skew_cycles));
    if ($value$plusargs("skew_plane=%s", skew_name)) begin
      case (skew_name)
        "u": skew_plane = 0;
        "v": skew_plane = 1;
        "c": skew_plane = 2;
        default: begin
          fail($sformatf("unknown skew plane %s", skew_name));
          finish_run();
        end
      endcase
    end

    case (test_name)
      "workload": print_figures = 1'b1;
      "longrun", "longrun_stop", "late", "skew", "skew_far", "arming", "bringup_stop", "bringup_stop_unarmed": ;
      "restart", "waiting", "refall", "refall_partial", "behind", "refall_third", "empty_queued",
        "refall_behind_third": stop_at_end = 1'b1;
      "burst": begin
        print_delays = 1'b1;
        judge_growth = 1'b1;
      end
      "jitter": print_delays = 1'b1;
      "tol0", "tol1", "overflow", "reset", "hold": ready_random = 1'b1;
      "random": ready_random = 1'b1;
      "random_end": begin
        ready_random = 1'b1;
        cut_after_end = 1'b1;
        stop_at_end = 1'b1;
      end
      "overload", "runclear": ;
      "presetn": presetn_noise = 1'b1;
      "stall": ready_stretches = 1'b1;
      "resets": begin
        both_resets = 1'b1;
        reset_sweep = 1'b1;
        ready_random = 1'b1;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    rst_length_ns = 16.0 * period_ns > 4.0 * pclk_ns ? 16.0 * period_ns : 4.0 * pclk_ns;
    presetn_length_ns = 4.0 * pclk_ns;
    $display("test %s, seed %0d, cases %s, clk %0.3f ns, pclk %0.3f ns", test_name, seed, case_path, period_ns, pclk_ns);
    if (skew_cycles > 0) begin
      $display("plane %s %0d cycles behind the others", skew_plane == 0 ? "u" : skew_plane == 1 ? "v" : "c", skew_cycles);
    end
  endtask

  // WATCHDOG
  initial begin : watchdog
    real limit_ns;
    wait (line_count > 0);
    limit_ns = real'(last_beat_cycle + skew_cycles + 60000) * period_ns + real'(reset_events + 2) * real'(table_writes + 200) * 40.0 * pclk_ns
               + (reset_sweep ? 300000.0 : 0.0);
    #(limit_ns);
    fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
    finish_run();
  end

  // MAIN
  initial begin : main
    int quiet;
    $timeformat(-9, 2, " ns", 0);
    for (int p = 0; p < 3; p++) begin
      hit_valid[p] = 1'b0;
      hit_data[p] = '0;
      hit_last[p] = 1'b0;
      for (int n = 0; n < 2048; n++) begin
        close_edge[p][n] = -1;
      end
    end
    for (int n = 0; n < 2048; n++) begin
      first_beat_edge[n] = -1;
      open_edge[n] = -1;
      first_record_edge[n] = -1;
    end
    read_settings();
    read_cases();
    for (int p = 0; p < 3; p++) begin
      junk_slice[p] = first_slice[p];
    end
    // The random run cuts at the first beat at or after a case line drawn between 30% and 70% of
    // the case file. In top_random the table lines fill the first 73% of the file, so that is the
    // stream's first beat.
    if (test_name == "random") begin
      restart_at = line_count * random.between(30, 70) / 100;
      while (restart_at < line_count && case_lines[restart_at][127:120] != 8'h24) begin
        restart_at++;
      end
      if (restart_at >= line_count) begin
        fail("no beat to cut the stream at");
      end
    end
    // The random_end run draws a beat between 30% and 70% of the case's beats and cuts at the beat
    // after the next trailer that closes a slice on its third plane, so that an end record is
    // still to come after the cut.
    if (test_name == "random_end") begin
      int beat_lines [$];
      logic [2:0] trailers [2048];
      logic [10:0] number;
      int cut_beat;
      int closing;
      for (int i = 0; i < line_count; i++) begin
        if (case_lines[i][127:120] == 8'h24) begin
          beat_lines.push_back(i);
        end
      end
      for (int n = 0; n < 2048; n++) begin
        trailers[n] = '0;
      end
      cut_beat = beat_lines.size() * random.between(30, 70) / 100;
      closing = -1;
      for (int k = 0; k + 1 < beat_lines.size() && closing < 0; k++) begin
        if (case_lines[beat_lines[k]][32]) begin
          number = case_lines[beat_lines[k]][31:21];
          trailers[number][case_lines[beat_lines[k]][105:104]] = 1'b1;
          if (k >= cut_beat && trailers[number] == 3'b111) begin
            closing = k;
          end
        end
      end
      if (closing < 0) begin
        fail("no slice closes on all three planes after the drawn beat");
      end else begin
        restart_at = beat_lines[closing + 1];
        $display("stream cut at beat %0d of %0d, case line %0d", closing + 1, beat_lines.size(), restart_at);
      end
    end

    // Power-up reset of both domains
    random_phase();
    pulse_resets(1'b1, 1'b1);
    wait_rst_settled();

    register_checks();
    if (reset_sweep) begin
      reset_sweep_checks();
    end
    load_tables(0, restart_at > 0 ? restart_at : -1);
    start_solver();

    if (presetn_noise) begin
      fork
        background_reader();
        presetn_noise_loop();
      join_none
    end
    fork
      timed_controls();
      deadline_checks();
    join_none
    if (restart_at > 0) begin
      run_stream(restart_at);
      restart_stream();
    end
    run_stream(-1);

    // Drain
    quiet = 0;
    while (listed_left() > 0 && quiet < 40000) begin
      @(negedge clk);
      quiet++;
    end
    if (listed_left() > 0) begin
      for (int s = 0; s < listed_count; s++) begin
        if (optional[listed_numbers[s]] && expect_next[listed_numbers[s]] == 0) begin
          continue;
        end
        if (expect_next[listed_numbers[s]] < expect_count[listed_numbers[s]]) begin
          fail($sformatf("slice %0d: %0d of %0d records seen", listed_numbers[s], expect_next[listed_numbers[s]],
                         expect_count[listed_numbers[s]]));
        end
      end
    end
    force_ready = 1'b1;
    while (cycle - last_record_edge < 1500) begin
      @(negedge clk);
    end

    // An optional slice that waits for its tile can be silent for longer.
    while (listed_left() == 0 && optional_pending() && cycle - last_record_edge < 4000) begin
      @(negedge clk);
    end
    stream_done = 1'b1;
    while (presetn_busy) begin
      @(negedge clk);
    end

    judge_optional();
    check_counters();
    read_expect(ADDR_STATUS, ctrl_value & 32'h1, 32'h1);
    if (stop_at_end) begin
      stop_and_wait_idle();
    end
    if (refused_writes > 0) begin
      $display("%0d table writes refused with slices in flight", refused_writes);
    end
    if (deadlines_met > 0) begin
      $display("%0d slices ended by their deadline, the latest %0d cycles before it", deadlines_met, least_margin);
    end
    if (test_name == "runclear" && refused_writes == 0) begin
      fail("no table write met a slice in flight after RUN was cleared");
    end
    if (test_name == "skew_far" && optional_dropped == 0) begin
      fail("no slice was dropped with a plane beyond the skew bound");
    end
    if (presetn_noise) begin
      $display("%0d presetn pulses, %0d STATUS reads, %0d cut short", presetn_pulses, reader_reads, reader_cut);
      if (presetn_pulses == 0 || reader_cut == 0) begin
        fail("presetn never met traffic or a read in progress");
      end
    end
    $display("%0d records of %0d checked slices compared, %0d records in all, %0d beats while RUN was low",
             records_checked, listed_count, records_total, junk_beats);
    if (print_figures) begin
      print_workload_figures();
    end
    if (print_delays) begin
      print_slice_delays();
    end
    finish_run();
  end

endmodule
