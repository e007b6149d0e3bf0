Akaroa-XS design review
=======================

The plan was reviewed before design work, and every fault below was shown with a concrete case.
R1 to R10 come from the review of the first plan, S1 to S6 from a second review of the plan as fixed.
F1 is a fault of the floorplan that the top's first global routes showed (runs r04 and r05). G1 to
G11 come from a review of the top's second floorplan and its planned clock tree (specification,
sections Floorplan and Clock tree across the levels), given only the requirements and those sections.
H1 to H11 come from a review of the SRAM rows' move into the core margin and of Metal1 at the top
(specification, sections Top level, Layers and power grid and Outline), given only the requirements,
those sections and the integration notes on the block's edge.
J1 to J4 come from a review of the slice sequencer as repaired after the RTL freeze of a2aa171
(specification, sections Intake and arming, Buffers, Slice sequencer and Throughput; interface,
sections Hit inputs and Hit intake), given only the requirements, those sections and the RTL of the
sequencer, the hit intake and the expander.
Figures in the cases are estimates from the plan and the kit's views, not measurements.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - In a full slice the first hit of pass 2 needs the next V chunk in S1 while the last two hits of
       pass 1 are still in S2 and S3. With one set of lanes they are masked and recorded with the new
       chunk's used bits and fields, so a crossing is lost or the wrong V hit is marked.
     - serious
     - Lanes in banks, with the bank numbers carried down the pipeline by every hit. S1 and S3 read
       the banks of their own hit, and S3 registers the chosen fields. Used marks are kept per segment
       position, so nothing is switched at a pass boundary. A bank is refilled only after its last hit
       has left S3.
     - tile bench passes (crossings in the last two hits of a pass and the first two of the next,
       one-hit slices), random
   * - R2
     - The V hits of slice s+2 give a burst of 64 segments, which keeps ``u_seg_v_a`` writing for a
       whole pass. Tiles 0 and 2 reach the pass boundary without their next V chunk, twice a slice,
       and ``slice_interval`` reaches about 289.
     - serious
     - Three V banks and two U banks. A V chunk is loaded during the two passes before its use and a
       U chunk during the passes of the previous one. Writes keep priority.
     - top bench workload (write bursts aligned with pass boundaries of the reading tile)
   * - R3
     - The feed ports only pushed. When a tile's sweep stalls on its record FIFO, a top that counts
       cycles writes the next chunk over the one in use, and a chunk pair is never tested.
     - serious
     - The tile pulls. A request per view names the chunk and the bank, and the top answers with L
       words tagged by bank and lane.
     - top bench stall (``rec_tready`` low for long stretches in mid-slice), tile bench stall
   * - R4
     - All four tiles assign in the same cycles. Bursts of L records, or 2L across a U-chunk boundary,
       pile up at an output that takes one a cycle, and a shallow FIFO stalls the sweep by tens of
       cycles.
     - serious
     - Record FIFO sized from the burst bound and the worst alignment of four tiles, 2L + 1 records
       beside the reservations of the hits in flight (2L + 6 entries). Stalls are counted against the
       slice margin.
     - top bench workload (all four tiles bursting together)
   * - R5
     - The U trailer of slice 41 is accepted, then ``rst_n`` is pulsed, and V and collection send their
       trailers of 41 after release. Trailer counters restart at zero, so U runs a slice ahead from
       then on and every crossing is wrong.
     - serious
     - The slice number is taken from the tick of every beat. A plane closes a slice at its trailer or
       at a later beat, slots are addressed by slice number, and an incomplete slice is dropped and
       counted.
     - top bench reset
   * - R6
     - A plane sends a hit on every beat. The first 22 hits give 64 segments, and if the later hits
       are dropped from the same queue at one a cycle, 280 cycles of input take 322 to handle and
       ``hit_u_tready`` falls.
     - serious
     - The map is read at the beat rate, the segment limit is applied at the lookup, and only kept
       segments enter the queue.
     - top bench overload
   * - R7
     - ``presetn`` at full load returns RUN and TOL to their reset values under running tiles, and a
       table write 40 ns after RUN is cleared collides with expander reads still draining.
     - serious
     - RUN and TOL live in ``clk``-domain registers reset only by ``rst_n``. A table access is granted
       in the ``clk`` domain only with RUN low and the block idle, and is otherwise answered with
       PSLVERR.
     - top bench presetn, runclear
   * - R8
     - The reset synchronizers, the reset copy sent to the tiles and the tiles' reset port registers
       sit in chains, so a 0 shifted through them clears the chains.
     - serious
     - With ``test_mode`` high every asynchronous reset comes from its port through a mux after the
       last reset flop, and the ``shift`` mode holds the reset ports high.
     - scan shift simulation (mixed pattern through every chain)
   * - R9
     - Tiles of 0.83 mm2 in a 2.94 mm by 1.47 mm outline come out 0.56 mm tall and 1.48 mm wide after
       two SRAM rows, a channel and 40 um halos, so two tiles need 2.99 mm before any logic band.
     - serious
     - No fixed logic band. Halos of about 10 um, the top's logic at the row ends and in narrow west
       and east strips, the outline derived from synthesis and the tile aspect chosen to fill it.
     - floorplan check in CI, Outline in the specification
   * - R10
     - Buffering the row select (about 33 loads) and the column select and used bits (about 17 each)
       under a fanout limit of 8, with valid and boundary gating, gives about 27 levels, 5.9 to 6.8 ns
       against about 5.9 ns.
     - minor
     - The first free column of every row is found alongside the row select and ANDed with it, which
       takes the row mux and the second select off the loop (about 19 levels). Loop flops may be
       duplicated.
     - assigner timed alone at the slow corner, placed tile worst path
   * - S1
     - Segment queue too shallow for two bursts at a slice boundary. Slice n sends 64 segments as
       three-segment hits in its last 22 beats and slice n+1 the same right after the trailer, so 84
       segments wait in a queue built for 66 and the input cannot be held off.
     - serious
     - Queue depth derived from this burst pair, 85 segments at S = 64, which also covers a lost
       trailer between the bursts. The burst pair is part of the workload on both views.
     - top bench workload, overload
   * - S2
     - Record order and TLAST undefined with four slices in flight. Strict oldest-slice-first stalls
       tile s+1 for about 784 cycles, and the other reading interleaves slices on a port with TLAST and
       no TID, so a clustering stage that takes TLAST as a slice end mixes slices.
     - serious
     - Slices interleave. Every record carries its slice number, every started slice ends with one end
       record, and TLAST is high on every beat.
     - top bench workload, tile bench full
   * - S3
     - A start in mid-stream takes a cut slice for a whole one. RUN is set when half of slice 100 has
       passed on every plane, the next beats all belong to slice 100, and it is processed with half
       its hits and no drop counted.
     - serious
     - After a reset or a rise of RUN each plane discards its beats, uncounted, until it has closed
       one slice. The sequencer starts at the first slice that all planes kept from its beginning.
       The testbench opens with a trailer.
     - top bench runclear, reset, resets
   * - S4
     - Capture hold between the clock domains checked nowhere. With ``test_mode`` high a ``pclk``
       flop and a ``clk`` flop on separate trees launch and capture on the same edge in a capture
       cycle. ``func`` sets these paths false for hold and ``shift`` with ``scan_en`` high times only
       the scan inputs, so a late capturing tree passes sign-off and good chips fail their patterns.
     - serious
     - The ``shift`` constraints leave ``scan_en`` free, so capture paths are timed and repaired too,
       and the crossing exceptions apply only in ``func``.
     - sign-off timing in the ``shift`` mode (hold at the slow and fast corners), scan shift
       simulation
   * - S5
     - West-tile records push the east tile past its latency. Tile 0 sends 32 records across a
       U-chunk boundary through tile 2, and tile 2 forms a record of its own in the first of those
       cycles. Passing the oldest slice first, it waits about 32 cycles with its output ready, against
       a limit of 6.
     - serious
     - S5 sends the tile's own records first and holds the west record with ``rec_in_ready`` low. The
       west tile's FIFO absorbs the wait.
     - tile bench latency (older records on ``rec_in`` throughout)
   * - S6
     - Asynchronous ``rst_n`` can disturb the tables. While a map is read, ``rst_n`` falls just before a
       ``clk`` edge, and the registers on the macro's address and enable pins clear inside its setup
       window. No timing check covers that edge and the model keeps its contents, so software sets
       RUN again on a corrupt map.
     - serious
     - None in hardware. The tables are specified as lost after every ``rst_n`` and must be reloaded,
       which software does together with TOL and RUN, since the reset clears those as well. The
       hardware does not enforce the reload.
     - top bench reset, resets (tables reloaded after every ``rst_n``)
   * - F1
     - North-south wires can cross a tile row only in the west strip, the channel between the tile
       columns and the east strip, about 565 vertical tracks, while the top's placement needs about
       740 (write buses and headers to both banks, table read-back, records to the merger). The
       global route overflows by 45,893 with the outline at its utilization targets.
     - serious
     - Each tile leaves two Metal4 corridors of 72 um free of its own wiring (about 150 tracks each),
       and its abstract leaves them open, so the top gets four more north-south passages per row.
       The tile keeps Metal2 and the rest of Metal4, which it used to 40%.
     - top global route overflow (run r07), tile detailed route and sign-off
   * - G1
     - A buffer's DOUT pins spread over 396 um of its edge, and each bit goes to the same pin of both
       tiles' feed groups, so the outer bits run about 1.03 to 1.13 mm to the far tile, not 0.83 mm,
       about 60 nets in all. Run r14 left -0.17 ns on these paths in flat timing.
     - serious
     - Open. Registering DOUT beside the bank adds a cycle to every feed and 192 flops, a change of
       the tile's feed protocol and of the top's RTL. The pin order within each group follows the
       DOUT order, and the feed drivers are repaired at the top; the routed top's flat timing decides.
     - flat timing of the routed top through ``A_DOUT[0]`` and ``A_DOUT[31]`` of each bank buffer
   * - G2
     - ``u_geo_hi`` stands at the south-east end and the collection writer at the north-east end, so
       its geometry word crosses 1.5 to 1.9 mm to a register of the writer within the 0.9 ns that the
       SRAM's read leaves.
     - serious
     - The geometry words are registered straight from DOUT into top-level registers
       (``geo_high_word``, ``geo_low_word``), which must stand beside their macro. Placement seeds
       them there, and the writer takes the registered word.
     - flat timing from ``u_geo_hi.u_macro/A_CLK``, setup at global route of the placed top
   * - G3
     - The SRAM tap is chosen by the tree buffer's own arrival, and the wire and the local buffer come
       after it (0.13 to 0.37 ns), so the pins land 0.08 to 0.32 ns early, not 0.45 ns.
     - serious
     - The choice counts the local buffer and 0.5 ps a micrometre of wire. The arrival at each clock
       pin is reported after the tree and checked against the lead by the clock arrival check. Open:
       routed, the pins came 0.54 ns before to 0.51 ns after the mean (run r18). Since run r21 each
       pin's arrival is measured once it hangs and retuned in rounds (a late pin to a later tap, an
       early one padded): 2.86 to 3.22 ns against a mean of 3.48 ns at global route, routed an
       offset of up to 0.63 ns (run r22, limit 0.5).
     - the tree stage's clock report (pin arrivals of the ten SRAMs), make hierarchy-clocks
   * - G4
     - A pin 450 ps early against a tile register 50 ps late, on a tile whose mean may lie 50 ps after
       the top's, makes an SRAM-to-register pair 550 ps apart against the limit of 500 ps.
     - moderate
     - Open until the pin arrivals are measured (G3). The lead is lowered if the pairs exceed the
       limit, at the cost of more hold delay on the SRAM inputs.
     - make hierarchy-clocks (crossing_sram_skew_max)
   * - G5
     - A tap two levels above a gate's registers would sit inside that gate's subtree, so the SRAM's
       clock would stop whenever the gate's enable is low.
     - serious
     - The taps are taken only from tree buffers with no clock gate above them, and from no leaf or
       stage buffer (flow/back_end.tcl, tree_sources).
     - sign-off equivalence and gate simulation of the final netlist
   * - G6
     - The SRAMs' 432 data and address inputs need 0.85 to 1.02 ns of hold at slow, so at least 432
       delay cells are needed whatever the tree's balance, some of them in the 75% regions.
     - moderate
     - Counted in each run record with the regions' densities after hold repair.
     - run records from r15 on (hold buffers, bins over 85% after hold repair)
   * - G7
     - The tiles' branch is padded at the slow corner only. With buf_2 pads the tiles' registers come
       106 ps early at fast, with delay cells 191 ps, against the limit of 50 ps.
     - moderate
     - The branch is padded with the root buffer, the trunk's own cell, and the clock arrival check
       judges both corners. Open: 0.06 ns early at slow and 0.10 ns at fast in run r18, 0.10 to 0.12
       ns late at slow and 0.05 ns at fast in run r22.
     - make hierarchy-clocks (u_tileN_offset at slow and fast)
   * - G8
     - The placed cells add up to 546,300 um2, 61.6% of the free area, against the 56% target.
     - moderate
     - None: the target holds for the synthesized area with scan and ties (56.7% with the RTL of the
       current freeze, within the check's 1%), and placement adds its buffers. The floorplan check
       allows 70% after repair.
     - the floorplan check (make check-floorplan)
   * - G9
     - A placement density of 66% contradicts the 75% regions in the west: about 26,000 um2 of
       expander cells must go far or placement stalls near its overflow limit.
     - moderate
     - Shown in run r15: at an overflow target of 5% placement stalled at 6.4% and diverged. The target
       stays at 10%, and the regions' densities are recorded after placement and after the tree.
     - run r15
   * - G10
     - The outline puts the rows 700 um from the west core edge and the floorplan 767 um; the
       collection group ends 22 um inside the tile's edge, not 15 um; the feed distance is 0.84 mm
       across plus 42 um.
     - minor
     - Text corrected; the figures come from the floorplan report of the run.
     - floorplan report of each run
   * - G11
     - The SRAMs' enable inputs have setup times of 0.31 to 0.85 ns at slow, not below zero.
     - minor
     - Text corrected. The longest such path keeps about 3.7 ns.
     - setup at sign-off
   * - H1
     - The move adds 7.56 um of wiring height to each band, about 30 tracks, and the cut of the south
       band already counts 190 nets against about 160 tracks, before SRAM pin nets and the band's own
       local nets. The gain of the move alone was measured on run r22's placement only.
     - serious
     - Measured on one placement with and without each part (run r23): overflow 276 to 61 on run
       r22's tree with the move and Metal3 left whole; on trial t7's placement 231 without Metal1,
       87 with it, and 46 with forty congestion rounds. Open: no run has reached zero overflow yet.
     - global route congestion report of each run (run r23)
   * - H2
     - Metal1 adds few tracks, and a 0.84 mm feed branch on Metal1 has an Elmore delay of about 0.5 ns
       against 0.1 ns on Metal3 (estimate), where run r14 left -0.17 to +0.25 ns on these paths.
     - serious
     - Clock nets start at Metal2, the global router weighs layer resistance, and half of Metal1's
       free capacity is kept back. Trial t9's detailed route put 148 mm of its 4,289 mm of wire on
       Metal1. Open: the feed paths' setup with extracted parasitics is not read yet.
     - setup at sign-off and flat timing (tile crossings) on the routed top
   * - H3
     - If the top used the kit flow's layer table, Metal1 would carry almost no capacitance in the
       estimates, and nets on it would look faster than they are.
     - moderate
     - None needed: the top takes Metal1 as Metal2's capacitance, as the tile does (flow/akaroa_xs.tcl,
       metal1_capacitance), and sign-off extracts its own parasitics.
     - sign-off parasitics and setup
   * - H4
     - The margin outside the core has no rails, so the router may run Metal1 there and into the 2 um
       band at the block's edge, where the chip reaches the pins.
     - moderate
     - Open: no routing blockage keeps the block's wires out of the 2 um band yet. The abstract
       obstructs the block's own wires there, as the integration notes say.
     - the hand-off check of the LEF against the GDS (make handoff-check)
   * - H5
     - The south row stands 3.78 um from the south edge, so a south pin in front of a macro has only
       that strip to escape.
     - moderate
     - None needed: the floorplan places south pins by query only in the gaps between the macros and
       at the row ends (flow/top_floorplan.tcl, south_pins); the floorplan check holds the pin sides.
     - floorplan check (pin sides and layers)
   * - H6
     - TopMetal1 crosses only the core, so Metal5 straps over the outer 7.56 um of each SRAM may be
       fed only through the macro's own supply pins, or be reported unconnected.
     - minor
     - Open: to be read in the sign-off grid and IR checks of the first routed run with the move.
     - sign-off grid and IR checks
   * - H7
     - The utilization is unchanged only if the 17.56 um keep-out counts as halo; a check that adds a
       uniform 10 um halo to the clipped macro would report 53.8%.
     - minor
     - None needed: the floorplan check reads the keep-outs from the database (0.626 after repair on
       trial t7's placement).
     - floorplan check
   * - H8
     - The specification still spoke of 10 um halos and 42 um of wiring height next to the 17.56 um
       keep-out, and called the channels free of cells.
     - minor
     - Text corrected: the keep-out is the halo of 10 um at the core edge, extended by the lift; the
       wiring height is 49.56 um since the move.
     - review of the specification
   * - H9
     - Nothing states that a macro partly outside the core is legal or which check holds it.
     - minor
     - The specification states the rows' place and keep-out; the floorplan check passes the ten
       SRAMs with their keep-outs and orientation on trial t7's placement, and the flow stops if the
       lift leaves less than 2 um to the die edge.
     - floorplan check
   * - H10
     - Long Metal1 runs raise antenna ratios into the hundreds (estimate) in bands already dense.
     - minor
     - Open: trial t9's antenna round added 808 diodes after the detailed route; the count by layer
       is not read yet.
     - antenna check at sign-off
   * - H11
     - A move of 7.56 um is not a whole number of 0.48 um pitches, so SRAM pins on horizontal layers
       would sit differently against the tracks.
     - minor
     - None needed: the horizontal tracks are 0.42 um apart (make_cell_tracks), and 7.56 um is 18 of
       them; the macros' signal pins are on their long edge.
     - detailed route pin access
   * - J1
     - ``rec_tready`` low over ten full slices, RUN cleared, set 200 cycles later and cleared again 200
       cycles after that. A slice closed before the first fall starts after the pulse, when the
       expanders' write progress is void until the next run's first close, which never comes. It gives
       no record, and STATUS.IDLE stays low, so the tables cannot be loaded.
     - serious
     - Each expander also reports, with the latency of its writes, that nothing is left behind its
       lookup, and the bank feeders take that as every closed slice written (commit 453f93f).
     - ``make top-cases``, run waiting (fails on the RTL before 453f93f)
   * - J2
     - Every plane sends its hits as a burst right after its previous trailer, trailers 280 cycles apart
       with an occasional longer gap, and one plane 840 cycles behind. A slice then starts as the burst
       of the next slice of its bank begins and ends about 1,137 cycles after its last close, after
       slice s+8 has reached the slot check, so s+8 is refused. The bound of 840 cycles does not hold.
     - moderate
     - The senders' bound is 800 cycles; the specification's Buffers section derives about 825 from
       the measured worst slice time and the latencies of the record path and the intake.
     - ``make top-cases``, runs jitter, skew and burst at 800 cycles
   * - J3
     - A plane arms on a hit of a later slice than its first beat seen. The reference model kept that
       hit's own slice as the first, while the interface keeps every slice after the first beat seen,
       so the model predicted a dropped slice where the RTL processes it.
     - moderate
     - The model arms at the slice first seen; no existing case changed.
     - model unit tests; ``make top-cases``, run arming
   * - J4
     - A slice partly received on some planes at a fall of RUN is counted at the stop, and counted again
       when the next run keeps it on one plane before its first common slice.
     - minor
     - None in the design: the slice is lost either way. The register map states that it can be
       counted twice.
     - ``make top-cases``, run arming
