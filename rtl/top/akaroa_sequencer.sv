// Slice sequencer that starts, or drops, every slice in order.
module akaroa_sequencer
  import akaroa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // CONTROL
  input  logic                  run,
  input  logic                  tol,
  output logic                  arm_allow,
  output logic                  forget,
  output logic                  idle,

  // PLANES (U, V, collection)
  input  logic [2:0]            keeping,
  input  logic [SLICE_BITS-1:0] first_slice [3],
  input  logic [SLICE_BITS-1:0] open_slice [3],
  input  logic [2:0]            received,
  input  logic [2:0]            published_valid,
  input  logic [SLICE_BITS-1:0] published [3],
  input  logic [2:0]            busy,
  input  logic [2:0]            refuse,
  input  logic [3:0]            refuse_slice [3],   // low bits of the refused slice

  // SLOTS
  output logic [7:0]            slot_held,
  output logic                  write_check,
  output logic [SLICE_BITS-1:0] write_base,
  output logic [2:0]            count_slot,
  output logic                  count_clear,
  output logic [7:0]            count_flush,
  input  logic [COUNT_BITS-1:0] count_u,
  input  logic [COUNT_BITS-1:0] count_v,
  input  logic [COUNT_BITS-1:0] count_c,

  // TILES
  input  logic [3:0]            tile_idle,
  input  logic [3:0]            tile_done,
  output logic [3:0]            slice_start,
  output logic [SLICE_BITS-1:0] slice_number,
  output logic [COUNT_BITS-1:0] slice_hits,
  output logic [COUNT_BITS-1:0] slice_useg,
  output logic [COUNT_BITS-1:0] slice_vseg,
  output logic                  cfg_tol,

  // ACCOUNTING
  input  logic                  end_sent,
  output logic [SLICE_BITS-1:0] drop_slices
);

  // Slice numbers are compared modulo 2048: a is later than b when (a - b) mod 2048 is 1 to 1023.
  function automatic logic later(input logic [SLICE_BITS-1:0] a, input logic [SLICE_BITS-1:0] b);
    logic [SLICE_BITS-1:0] difference;
    difference = a - b;
    return (difference != '0) && !difference[SLICE_BITS-1];
  endfunction

  // Latest or earliest of three slice numbers, masked ones left out. Each pair is compared
  // once, by one subtraction, and all pairs in parallel.
  function automatic logic [SLICE_BITS-1:0] extreme(input logic [SLICE_BITS-1:0] value0,
                                                    input logic [SLICE_BITS-1:0] value1,
                                                    input logic [SLICE_BITS-1:0] value2,
                                                    input logic [2:0] mask,
                                                    input logic want_latest);
    logic [SLICE_BITS-1:0] value [3];
    logic [SLICE_BITS-1:0] difference;
    logic [2:0]            after [3];   // after[i][j]: value i is later than value j
    logic [2:0]            wins;
    logic [SLICE_BITS-1:0] result;
    value[0] = value0;
    value[1] = value1;
    value[2] = value2;
    for (int i = 0; i < 3; i++) begin
      after[i] = '0;
    end
    for (int i = 0; i < 3; i++) begin
      for (int j = i + 1; j < 3; j++) begin
        difference = value[i] - value[j];
        after[i][j] = (difference != '0) && !difference[SLICE_BITS-1];
        after[j][i] = difference[SLICE_BITS-1] && (difference[SLICE_BITS-2:0] != '0);
      end
    end
    result = '0;
    for (int i = 2; i >= 0; i--) begin
      wins[i] = mask[i];
      for (int j = 0; j < 3; j++) begin
        if (j != i) begin
          wins[i] = wins[i] && (!mask[j] || (want_latest ? !after[j][i] : !after[i][j]));
        end
      end
      if (wins[i]) begin
        result = value[i];
      end
    end
    return result;
  endfunction

  // STATE
  logic                  started_q;
  logic                  bring_up_q;     // slices before first_run_q are still to come
  logic                  draining_q;     // finishing the slices of a stopped run
  logic [SLICE_BITS-1:0] next_q;
  logic [SLICE_BITS-1:0] first_run_q;    // first slice that every plane keeps
  logic [SLICE_BITS-1:0] ready_end_q;    // first slice of the stopped run not closed on every plane
  logic [SLICE_BITS-1:0] drain_end_q;    // first slice after every kept slice of the stopped run
  logic [3:0]            tile_active_q;
  logic [3:0]            tile_upper_q;   // bit 2 of the slice in each tile
  logic [7:0]            poison_q;
  logic [7:0]            poison_lap_q;   // bit 3 of the poisoned slice
  logic [7:0]            in_flight_q;

  // Runs stopped while an earlier one drains wait here in order, with their limits, refusals and
  // reserved slots. A run is queued only with a closed slice in a slot that no earlier waiting run
  // reserves, so eight places are enough.
  localparam int QUEUE_DEPTH = 8;

  logic [QUEUE_DEPTH-1:0] queued_valid_q;
  logic [2:0]             queue_head_q;
  logic [2:0]             queue_tail_q;
  logic                   queued;
  logic [SLICE_BITS-1:0]  queued_first_q [QUEUE_DEPTH];
  logic [SLICE_BITS-1:0]  queued_common_q [QUEUE_DEPTH];
  logic [SLICE_BITS-1:0]  queued_ready_end_q [QUEUE_DEPTH];
  logic [SLICE_BITS-1:0]  queued_drain_end_q [QUEUE_DEPTH];
  logic [7:0]             queued_reserve_q [QUEUE_DEPTH];
  logic [7:0]             queued_poison_q [QUEUE_DEPTH];
  logic [7:0]             queued_lap_q [QUEUE_DEPTH];

  assign queued = (queued_valid_q != '0);

  // Refusals of the run that arms while the sequencer drains, kept apart from those of the
  // draining slices because the two runs can number their slices in any order.
  logic [7:0]            armed_poison_q;
  logic [7:0]            armed_lap_q;

  // READINESS
  // A slice is ready when every plane has closed it, which the planes report once its hits
  // have passed the drop rules. Its segments may still be queued. A plane is far ahead once it
  // has opened the slice seven after next_q, since its next slice needs the slot of next_q.
  logic [SLICE_BITS-1:0] next_after;
  logic [SLICE_BITS-1:0] distance [3];
  logic                  ready_next;
  logic                  far_ahead;
  logic                  pipes_idle;
  logic [SLICE_BITS-1:0] end_slice_q [3];
  logic [SLICE_BITS-1:0] first_low_q;
  logic [SLICE_BITS-1:0] first_high_q;
  logic [SLICE_BITS-1:0] open_low_q;
  logic [SLICE_BITS-1:0] end_high_q;

  assign next_after = next_q + 1'b1;
  assign pipes_idle = (busy == '0);

  // WRITE BASE
  // The run that the sequencer walks is written up to seven slices past next_q. A run that arms
  // while earlier runs drain is measured from its own first slice, whatever its numbering.
  logic sequenced;

  assign sequenced = started_q && !draining_q;
  assign write_base = sequenced ? next_q : first_low_q;
  assign write_check = started_q;

  // Readiness is read only for a sequenced run, whose base is next_q. Far ahead counts only the
  // planes of the armed run, so that a draining run waits for its tiles until the next run needs
  // its slots.
  always_comb begin
    ready_next = (published_valid == 3'b111);
    far_ahead = 1'b0;
    for (int plane = 0; plane < 3; plane++) begin
      distance[plane] = published[plane] - write_base;
      ready_next = ready_next && (distance[plane] != '0) && !distance[plane][SLICE_BITS-1];
      far_ahead = far_ahead || (keeping[plane] && published_valid[plane] && (distance[plane] >= SLICE_BITS'(7))
                                && !distance[plane][SLICE_BITS-1]);
    end
  end

  // The plane limits are registered. They are read only once the planes have been stable
  // for two cycles: at the arming close, which published_valid follows by several cycles,
  // and at a stop, which waits five cycles after RUN falls.
  always_ff @(posedge clk) begin
    for (int plane = 0; plane < 3; plane++) begin
      end_slice_q[plane] <= open_slice[plane] + SLICE_BITS'(received[plane]);
    end
    first_low_q <= extreme(first_slice[0], first_slice[1], first_slice[2], keeping, 1'b0);
    first_high_q <= extreme(first_slice[0], first_slice[1], first_slice[2], keeping, 1'b1);
    open_low_q <= extreme(open_slice[0], open_slice[1], open_slice[2], keeping, 1'b0);
    end_high_q <= extreme(end_slice_q[0], end_slice_q[1], end_slice_q[2], keeping, 1'b1);
  end

  // HELD SLOTS
  // A slot is held by a slice in a tile, and while runs drain, by every slice that a stopped run
  // still has to start or pass over. The ranges are registered, which is early enough because
  // the next run arms only after the stop that sets them.
  function automatic logic [7:0] span(input logic [SLICE_BITS-1:0] low, input logic [SLICE_BITS-1:0] high);
    logic [SLICE_BITS-1:0] size;
    logic [15:0]           run_of_ones;
    size = high - low;
    run_of_ones = {8'h00, (size >= SLICE_BITS'(8)) ? 8'hff : 8'((9'h001 << size[3:0]) - 9'h001)};
    run_of_ones = run_of_ones << low[2:0];
    return run_of_ones[7:0] | run_of_ones[15:8];
  endfunction

  logic [7:0] slot_busy;
  logic [7:0] queue_reserve;
  logic [7:0] reserved_q;

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot_busy
    assign slot_busy[slot] = tile_active_q[slot % 4] && (tile_upper_q[slot % 4] == 1'(slot / 4));
  end

  always_comb begin
    queue_reserve = 8'h00;
    for (int place = 0; place < QUEUE_DEPTH; place++) begin
      queue_reserve = queue_reserve | (queued_valid_q[place] ? queued_reserve_q[place] : 8'h00);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= (draining_q ? span(next_q, drain_end_q) : 8'h00) | queue_reserve;
    end
  end

  assign slot_held = slot_busy | reserved_q;

  // STOP
  // A fall of RUN is taken once the last closes and refusals of the planes have passed the
  // drop rules, and the planes arm again only after that. Slices that every plane had closed
  // are then finished while the next run is received, and the partly received ones are
  // counted at once and passed over.
  logic       run_q;
  logic [3:0] fall_q;
  logic       stop_owed_q;
  logic       stop;

  // DECISION
  // Readiness and poison are registered for the slice in next_q. A start goes out to the
  // tile at once, and next_q and the slot state follow a cycle later. No decision is taken
  // in the two cycles after one, or after the arming close or a stop, so every registered flag
  // belongs to the current next_q. A slice is therefore decided at most every third cycle.
  logic [2:0]            slot;
  logic [1:0]            tile;
  logic                  before_start;
  logic                  poisoned;
  logic                  tile_free;
  logic                  before_ready_end;
  logic                  start_now;
  logic                  drop_now;
  logic                  skip_now;
  logic                  drain_done;
  logic                  start_take_q;
  logic                  drop_take_q;
  logic                  skip_take_q;
  logic                  take;
  logic                  take_after_q;
  logic                  settling;
  logic                  ready_next_q;
  logic                  far_ahead_q;
  logic                  skip_q;
  logic                  drained_q;
  logic                  before_start_q;
  logic                  poisoned_q;
  logic                  arm_done;

  assign slot = next_q[2:0];
  assign tile = next_q[1:0];
  assign take = start_take_q || drop_take_q || skip_take_q;
  assign settling = take || take_after_q;
  assign before_start = bring_up_q && later(first_run_q, next_q);
  assign before_ready_end = later(ready_end_q, next_q);
  // A poisoned slot names its slice by bit 3, which tells the slice in next_q from the one
  // eight later. This holds while a slot never holds two refused slices, which needs every
  // plane within seven slices of the sequencer.
  assign poisoned = poison_q[slot] && (poison_lap_q[slot] == next_q[3]);
  assign tile_free = !tile_active_q[tile] && tile_idle[tile];

  always_ff @(posedge clk) begin
    ready_next_q <= draining_q ? before_ready_end : ready_next;
    far_ahead_q <= far_ahead;
    skip_q <= draining_q && !before_ready_end && (next_q != drain_end_q);
    drained_q <= draining_q && (next_q == drain_end_q);
    before_start_q <= before_start;
    poisoned_q <= poisoned;
  end

  // A slice that waits for its tile is dropped only when a plane is far ahead. Waiting longer
  // would let the slice eight later be refused while this one still owns the slot, and two
  // refused slices in one slot would share one poison bit.
  assign start_now = started_q && !settling && ready_next_q && !before_start_q && !poisoned_q
                  && !slot_busy[slot] && tile_free;
  assign drop_now = started_q && !settling && ready_next_q
                 && (before_start_q || poisoned_q || slot_busy[slot] || (!tile_free && far_ahead_q));
  assign skip_now = started_q && !settling && skip_q;
  assign drain_done = started_q && !settling && drained_q && !stop_owed_q;

  assign arm_done = !started_q && run && arm_allow && ((keeping & published_valid) == 3'b111);
  assign stop = stop_owed_q && !settling;

  // STOPPED RUN LIMITS
  // A run that never started begins at its first kept slice. If every plane kept slices it
  // starts its closed ones from the first common slice, as a started run does, and otherwise it
  // passes over all of them.
  logic                  all_kept;
  logic                  startable;      // a closed slice from the first common one on, in a slot of its own
  logic [SLICE_BITS-1:0] stopped_common;
  logic [SLICE_BITS-1:0] stopped_ready_end;
  logic                  stop_current;
  logic                  stop_unstarted;
  logic                  stop_queued;
  logic                  stop_overflow;
  logic                  promote;

  assign all_kept = (keeping == 3'b111);
  assign stopped_common = all_kept ? first_high_q : first_low_q;
  assign stopped_ready_end = all_kept ? open_low_q : first_low_q;

  // A stopped run whose closed slices all lie in slots that earlier waiting runs reserve has
  // had their hits refused, so it is passed over at its stop like a run with nothing closed.
  assign startable = all_kept && later(open_low_q, first_high_q)
                  && ((span(first_high_q, open_low_q) & ~reserved_q) != 8'h00);

  assign stop_current = stop && sequenced;
  assign stop_unstarted = stop && !started_q && (keeping != '0);
  assign stop_queued = stop && draining_q && startable;
  assign stop_overflow = stop && draining_q && (keeping != '0) && !startable;
  assign promote = drain_done && queued;

  // KEPT SLICES AT A STOP
  // A stop counts once each slice number that some plane kept from the start of its range on.
  // During bring-up a lagging plane's open slice can lie slices before a leading plane's first
  // one, so each plane's range is taken apart and the three are joined. The count is registered
  // from the lowest open slice. Every slice between the first kept slice and that one was closed
  // by the plane that kept it first, so a range that starts at the first kept slice adds them all.
  function automatic logic [SLICE_BITS-1:0] overlap(input logic [SLICE_BITS-1:0] start0,
                                                    input logic [SLICE_BITS-1:0] end0,
                                                    input logic [SLICE_BITS-1:0] start1,
                                                    input logic [SLICE_BITS-1:0] end1);
    logic [SLICE_BITS-1:0] low;
    logic [SLICE_BITS-1:0] high;
    low = (start0 > start1) ? start0 : start1;
    high = (end0 < end1) ? end0 : end1;
    return (high > low) ? high - low : '0;
  endfunction

  logic [SLICE_BITS-1:0] kept_start [3];
  logic [SLICE_BITS-1:0] kept_end [3];
  logic [SLICE_BITS-1:0] kept_all;
  logic [SLICE_BITS-1:0] kept_from_open_q;
  logic [SLICE_BITS-1:0] range_count;
  logic [SLICE_BITS-1:0] kept_length [3];
  logic [2:0]            kept_long_q;

  // A plane's first kept slice is held for its whole run, so the modulo compare with the lowest
  // open slice reads it as later again once the plane has opened 1,024 slices past it. A plane
  // marks that moment, which its open slice reaches one slice at a time, and from then on its range
  // starts at the lowest open slice.
  always_comb begin
    for (int plane = 0; plane < 3; plane++) begin
      kept_length[plane] = open_slice[plane] - first_slice[plane];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_long_q <= '0;
    end else begin
      for (int plane = 0; plane < 3; plane++) begin
        kept_long_q[plane] <= keeping[plane] && (kept_long_q[plane] || kept_length[plane][SLICE_BITS-1]);
      end
    end
  end

  always_comb begin
    for (int plane = 0; plane < 3; plane++) begin
      kept_start[plane] = (!kept_long_q[plane] && later(first_slice[plane], open_low_q))
                        ? first_slice[plane] - open_low_q : '0;
      kept_end[plane] = end_slice_q[plane] - open_low_q;
      if (!keeping[plane]) begin
        kept_start[plane] = '0;
        kept_end[plane] = '0;
      end
    end
    kept_all = overlap((kept_start[2] > kept_start[0]) ? kept_start[2] : kept_start[0],
                       (kept_end[2] < kept_end[0]) ? kept_end[2] : kept_end[0],
                       kept_start[1], kept_end[1]);
  end

  always_ff @(posedge clk) begin
    kept_from_open_q <= (kept_end[0] - kept_start[0]) + (kept_end[1] - kept_start[1])
                      + (kept_end[2] - kept_start[2])
                      - overlap(kept_start[0], kept_end[0], kept_start[1], kept_end[1])
                      - overlap(kept_start[0], kept_end[0], kept_start[2], kept_end[2])
                      - overlap(kept_start[1], kept_end[1], kept_start[2], kept_end[2])
                      + kept_all;
  end

  // A run stopped while another drains with nothing to start is passed over whole at its stop,
  // and the counts of the slots that only it wrote are cleared at once.
  assign range_count = (stop_current || (all_kept && !stop_overflow))
                     ? kept_from_open_q : kept_from_open_q + (open_low_q - first_low_q);

  // POISON
  logic [7:0] refused_mask;
  logic [7:0] refused_lap;
  logic [7:0] armed_poison_next;
  logic [7:0] armed_lap_next;

  always_comb begin
    refused_mask = '0;
    refused_lap = armed_lap_q;
    for (int plane = 0; plane < 3; plane++) begin
      if (refuse[plane]) begin
        refused_mask[refuse_slice[plane][2:0]] = 1'b1;
      end
    end
    for (int plane = 0; plane < 3; plane++) begin
      if (refuse[plane]) begin
        refused_lap[refuse_slice[plane][2:0]] = refuse_slice[plane][3];
      end
    end
    armed_poison_next = armed_poison_q | (draining_q ? refused_mask : 8'h00);
    armed_lap_next = draining_q ? refused_lap : armed_lap_q;
  end

  // A place is loaded through a clock gate of its own at the stop that queues a run. Its limits
  // are read only while its valid bit is set, so they need no reset.
  for (genvar place = 0; place < QUEUE_DEPTH; place++) begin : g_place
    logic place_clk;

    akaroa_clock_gate u_gate (
      .clk         (clk),
      .enable      (stop_queued && (queue_tail_q == 3'(place))),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    logic [SLICE_BITS-1:0] place_first_q;
    logic [SLICE_BITS-1:0] place_common_q;
    logic [SLICE_BITS-1:0] place_ready_end_q;
    logic [SLICE_BITS-1:0] place_drain_end_q;
    logic [7:0]            place_reserve_q;
    logic [7:0]            place_poison_q;
    logic [7:0]            place_lap_q;

    always_ff @(posedge place_clk) begin
      place_first_q <= first_low_q;
      place_common_q <= stopped_common;
      place_ready_end_q <= stopped_ready_end;
      place_drain_end_q <= end_high_q;
      place_reserve_q <= span(first_low_q, end_high_q);
      place_poison_q <= armed_poison_next;
      place_lap_q <= armed_lap_next;
    end

    assign queued_first_q[place] = place_first_q;
    assign queued_common_q[place] = place_common_q;
    assign queued_ready_end_q[place] = place_ready_end_q;
    assign queued_drain_end_q[place] = place_drain_end_q;
    assign queued_reserve_q[place] = place_reserve_q;
    assign queued_poison_q[place] = place_poison_q;
    assign queued_lap_q[place] = place_lap_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      bring_up_q <= 1'b0;
      draining_q <= 1'b0;
      run_q <= 1'b0;
      fall_q <= '0;
      stop_owed_q <= 1'b0;
      next_q <= '0;
      first_run_q <= '0;
      ready_end_q <= '0;
      drain_end_q <= '0;
      queued_valid_q <= '0;
      queue_head_q <= '0;
      queue_tail_q <= '0;
      armed_poison_q <= '0;
      start_take_q <= 1'b0;
      drop_take_q <= 1'b0;
      skip_take_q <= 1'b0;
      take_after_q <= 1'b0;
      tile_active_q <= '0;
      tile_upper_q <= '0;
      poison_q <= '0;
      poison_lap_q <= '0;
      armed_lap_q <= '0;
      in_flight_q <= '0;
      drop_slices <= '0;
      count_flush <= '0;
      slice_start <= '0;
      idle <= 1'b0;
    end else begin
      start_take_q <= start_now;
      drop_take_q <= drop_now;
      skip_take_q <= skip_now;
      take_after_q <= take || arm_done || stop || drain_done;

      // RUN FALLS
      run_q <= run;
      fall_q <= {fall_q[2:0], run_q && !run};
      stop_owed_q <= fall_q[3] || (stop_owed_q && !stop);

      // POSITION
      if (arm_done) begin
        started_q <= 1'b1;
        next_q <= first_low_q;
        first_run_q <= first_high_q;
      end else if (stop_current) begin
        draining_q <= 1'b1;
        ready_end_q <= open_low_q;
        drain_end_q <= end_high_q;
      end else if (stop_unstarted) begin
        started_q <= 1'b1;
        draining_q <= 1'b1;
        next_q <= first_low_q;
        first_run_q <= stopped_common;
        ready_end_q <= stopped_ready_end;
        drain_end_q <= end_high_q;
      end else if (take) begin
        next_q <= next_after;
      end else if (promote) begin
        next_q <= queued_first_q[queue_head_q];
        first_run_q <= queued_common_q[queue_head_q];
        ready_end_q <= queued_ready_end_q[queue_head_q];
        drain_end_q <= queued_drain_end_q[queue_head_q];
      end else if (drain_done) begin
        started_q <= 1'b0;
        draining_q <= 1'b0;
      end

      // The bring-up window closes for good once next_q reaches the first common slice, since
      // the modulo compare would read first_run_q as later again 1,025 slices on.
      if (arm_done || stop_unstarted || promote) begin
        bring_up_q <= 1'b1;
      end else if (drain_done) begin
        bring_up_q <= 1'b0;
      end else begin
        bring_up_q <= bring_up_q && later(first_run_q, next_q);
      end

      // QUEUED RUNS
      if (stop_queued) begin
        queued_valid_q[queue_tail_q] <= 1'b1;
        queue_tail_q <= queue_tail_q + 1'b1;
      end else if (promote) begin
        queued_valid_q[queue_head_q] <= 1'b0;
        queue_head_q <= queue_head_q + 1'b1;
      end

      count_flush <= stop_overflow ? (span(first_low_q, end_high_q) & ~slot_held) : 8'h00;

      for (int index = 0; index < 4; index++) begin
        if (tile_done[index]) begin
          tile_active_q[index] <= 1'b0;
        end
      end
      if (start_take_q) begin
        tile_active_q[tile] <= 1'b1;
        tile_upper_q[tile] <= next_q[2];
      end

      // Refused hits mark their slice, which is dropped when its turn comes. Those of a run
      // that arms while others drain join the slot marks when the sequencer turns to it.
      if (stop_queued || stop_overflow) begin
        armed_poison_q <= '0;
        armed_lap_q <= armed_lap_next;
      end else if (drain_done && !queued) begin
        armed_poison_q <= '0;
        armed_lap_q <= armed_lap_next;
      end else begin
        armed_poison_q <= armed_poison_next;
        armed_lap_q <= armed_lap_next;
      end

      if (promote) begin
        poison_q <= queued_poison_q[queue_head_q];
        poison_lap_q <= queued_lap_q[queue_head_q];
      end else if (drain_done) begin
        poison_q <= armed_poison_next;
        poison_lap_q <= armed_lap_next;
      end else begin
        for (int index = 0; index < 8; index++) begin
          if (take && (slot == 3'(index)) && (poison_lap_q[index] == next_q[3])) begin
            poison_q[index] <= 1'b0;
          end
        end
        if (!draining_q) begin
          for (int plane = 0; plane < 3; plane++) begin
            if (refuse[plane]) begin
              poison_q[refuse_slice[plane][2:0]] <= 1'b1;
              poison_lap_q[refuse_slice[plane][2:0]] <= refuse_slice[plane][3];
            end
          end
        end
      end

      in_flight_q <= in_flight_q + 8'(start_take_q) - 8'(end_sent);

      if (drop_take_q) begin
        drop_slices <= SLICE_BITS'(1);
      end else if (stop) begin
        drop_slices <= (stop_current || stop_unstarted || stop_queued || stop_overflow) ? range_count : '0;
      end else begin
        drop_slices <= '0;
      end

      slice_start <= start_now ? (4'b0001 << tile) : 4'b0000;
      idle <= !started_q && (keeping == '0) && pipes_idle && (in_flight_q == '0);
    end
  end

  // SLICE HEADER
  // The header follows the sequencer every cycle. Its readers, the tiles and the bank readers,
  // sample it only with their slice_start bit, the cycle after start_now, when it holds the values
  // of that cycle (Tile ports, in the interface). Its registers stand beside those readers across
  // the die, so an enable of start_now would have to reach them all within the cycle.
  always_ff @(posedge clk) begin
    slice_number <= next_q;
    slice_hits <= count_c;
    slice_useg <= count_u;
    slice_vseg <= count_v;
    cfg_tol <= tol;
  end

  // OUTPUTS
  assign count_slot = slot;
  assign count_clear = take;
  assign forget = stop;
  assign arm_allow = !stop_owed_q && (fall_q == '0);

endmodule
