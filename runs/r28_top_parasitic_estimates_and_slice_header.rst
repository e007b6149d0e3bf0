Top: the parasitic estimates against the routed extraction, and the slice header's clock gate
==============================================================================================

Trial c2 (run r27) lost its timing between global route and the detailed route: setup -0.015 ns
after the repair at global route, -1.482 ns on 146 endpoints at sign-off as routed. This run reads
where the loss comes from, fits the top's parasitic estimates to the routed extraction, and removes
the slice header's clock gate from the sequencer. Trials, each in a build folder of its own at eight
threads: t13 (RTL a2aa171 with the fitted estimates of commit 1a944c2, from synthesis to the repair
at global route), t13b (t13's placement, its tree stage and global route again with the layers'
resistance back at the platform's figures), t14 (placement again with the platform's placement
estimates, commit 157a23a; stopped in its tree stage) and c3 (c2's tree stage through the global
route stage of commit 157a23a); E1 and E2 (global route alone, four threads: E1 on c2's tree stage
with t13b's settings, E2 on t13b's with c2's flow). c2's first ECO round, restarted from its saved
global route, was stopped in the ninth iteration of its detailed route (196 violations after the
eighth) to give the trials its cores. No trial of this run was routed in detail, and nothing was
signed off.

What was read
-------------

**c2's worst paths, routed against global route.** Sign-off's setup report of c2's route (trial
c2r) against the global route's parasitics on the same database (global route run again with the
level's own procedure, ``level_global_route``):

.. list-table::
   :header-rows: 1

   * - path
     - global route
     - routed
     - largest nets, estimated and extracted (pF, maximum RC)
   * - ``geo_low_word[8]_reg`` to ``u_collection_writer.write_data[8]_reg``
     - +1.950 ns
     - -1.482 ns
     - register output 0.225 and 0.379; inverter output 0.223 and 0.359
   * - ``refuse_slice[10]_reg`` to ``u_sequencer.poison_lap_q[3]_reg``
     - +0.428 ns
     - -1.264 ns
     - ``sg13g2_buf_4`` output 0.235 and 0.463; ``sg13g2_nand2_1`` output 0.099 and 0.158
   * - ``u_sequencer.tile_upper_q[3]_reg`` to the enable of ``u_sequencer.u_header_gate.u_cell_clone4``
     - +0.461 ns (from ``tile_active_q[1]``)
     - -1.355 ns (sign-off), -1.452 ns at the ECO round's start
     - ``sg13g2_nand2_2`` output 0.30 routed; a chain of seven ``sg13g2_buf_16`` across the die

The first path's inverter stands in the channel between the tile rows (2874, 885 um); its load
stands at the south band (2876, 159 um), its driver at the north band (2846, 1652 um). No wire can
run north to south over a tile: Metal5, the only signal layer over the tiles, runs east to west, and
the tiles block Metal2 to Metal4. The global route took the wire round (guides on Metal4 at x 3262 to
3269 um, then Metal5), 1,490 um, and the detailed route took 1,462 um. The lengths agree; the
capacitance does not: 0.145 fF/um estimated (with sign-off's 12% already in it) against 0.245 fF/um
extracted. The flow's own extraction of the route agrees with sign-off's (0.3589 pF against
0.3204 pF raw times 1.12, 1,206 ohm both).

**The platform's figures against the extraction.** ``scripts/layer_rc_fit.py`` (new) sums each
routed net's wire per layer and its vias in c2's routed database and fits sign-off's extraction of
it (11,807 signal nets of 50 um or more; extracted over fitted capacitance 0.997 at the median, 0.81
to 1.17 from the 10th to the 90th percentile):

.. list-table::
   :header-rows: 1

   * - layer
     - share of signal wire
     - capacitance fitted, fF/um
     - platform, fF/um
     - resistance fitted, ohm/um
     - platform, ohm/um
   * - Metal1
     - 4.1%
     - 0.171
     - 0 (the flow set 0.169)
     - 0.69
     - 8.55
   * - Metal2
     - 13.2%
     - 0.163
     - 0.169
     - 0.44
     - 2.54
   * - Metal3
     - 25.8%
     - 0.227
     - 0.183
     - 0.44
     - 1.54
   * - Metal4
     - 24.5%
     - 0.195
     - 0.166
     - 0.44
     - 0.63
   * - Metal5
     - 32.3%
     - 0.172
     - 0.086
     - 0.44
     - 0.68

A via fits at 20.1 ohm (sign-off sets 20 ohm a cut on Via1 to Via4; the platform 2 ohm). The tile's
route (trial tileH, 10,970 nets) fits Metal3 at 0.226 fF/um and Metal4 at 0.174 fF/um and uses no
Metal5; its long nets' extracted capacitance is 1.20 times the platform's estimate at the median,
the top's 1.36.

**The clock's estimates.** Per-register clock arrivals on c2's route at the slow corner against the
placement estimates that the tree stage works from, on the same database (5,825 registers):

.. list-table::
   :header-rows: 1

   * - clock wire figures
     - correlation with routed
     - routed less estimated: mean, deviation
     - tiles' registers against the top's
   * - platform (2.49 ohm/um, 0.145 fF/um)
     - 0.455
     - -0.090, 0.072 ns
     - -0.138 ns (routed +0.002)
   * - layers' fit (0.44 ohm/um, 0.192 fF/um)
     - 0.130
     - +0.124, 0.125 ns
     - +0.063 ns
   * - nets' fit with vias (2.03 ohm/um, 0.188 fF/um)
     - 0.551
     - -0.301, 0.068 ns
     - -0.275 ns
   * - nets' fit with vias, clock's resistance (3.02 ohm/um)
     - 0.302
     - -0.586, 0.093 ns
     - -0.496 ns

Placement estimates have no vias, and a clock net has 0.129 vias a micrometre (20 ohm each), so the
layers' figures make its resistance a fifth of the extracted. The nets' own fit correlates best but
moves the tiles 0.14 ns early against the registers, where the tree's tile and SRAM targets were
measured on the platform's figures; the clock keeps the platform's figures.

**The slice header's clock gate.** The header's 33 registers (slice number, three counts, TOL) are
read by the four tiles and both bank readers, and placement spreads them beside their readers; the
sequencer's 140 registers stand from x 13 to 3,550 um and y 154 to 1,769 um. The tree stage copies
a gate whose registers spread wider than 200 um, one copy a group, so the header gate had 21 copies
across the die, and their enable ``start_now`` (five gates from ``tile_upper_q``) ran through a
chain of repeaters to all 22 gates. The interface (Tile ports) has the tiles sample the header only with
``slice_start``, and the bank readers take it only with their ``start`` bit.

Changes
-------

- The sequencer's header registers load every cycle (commit a2aa171); the gate and its copies are
  gone. The top's bench (slice interval 278, no stall, no dropped hit), coverage (98.5% of lines,
  98.5% of branches) and mutants (28 of 30, 18 of 20 in control logic; survivors 6, 11, 94 and 107,
  as before) pass (``signoff run --only lock,design,bench,mutants,coverage``), and so does the
  four-state reset run of both levels. Synthesis: 18,801 cells, 411,803 um2 (18,716 and 411,150 um2
  in run r23).
- The top's global route estimates take the fitted capacitance of each layer (``layer_rc``); the
  layers keep the platform's resistance, and placement keeps the platform's estimates (commits
  0952af6, 1a944c2 and 157a23a: the first two also fitted the resistance, the vias and the
  placement estimates, which trials t13 and t13b ran with).

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - estimates
     - setup at placement
     - tree stage: setup, register skew
     - global route: overflow, wire
     - setup before repair
   * - c2 (run r27)
     - platform
     - (t12's placement)
     - -2.423 ns, 0.229 ns
     - 0 after 31 rounds, 5.31 m, 8 min 40 s
     - -0.599 ns
   * - E1
     - c2's tree stage with t13b's settings
     -
     -
     - no congested place
     - -1.288 ns (TNS -70.6)
   * - E2
     - t13b's tree stage, c2's flow (commit 9ed8277)
     -
     -
     - 8 congested places
     - -4.772 ns (TNS -135.9)
   * - t13
     - fitted layers and vias; placement with the nets' fit (1.00 ohm/um, 0.188 fF/um)
     - -0.115 ns
     - -2.106 ns, 0.368 ns
     - 32 after 40 rounds, 5.93 m, 36 min
     - -8.240 ns (TNS -751)
   * - t13b
     - as t13, layers' resistance of the platform
     - (t13's)
     - -2.243 ns, 0.353 ns
     - 9 after 40 rounds, 5.83 m, 37 min
     - -6.729 ns (TNS -512)

t13's repair at global route buffered 211 nets and its incremental route left setup at -17.01 ns;
it was stopped there, and t13b was stopped in its repair. E1 and E2 separate the two causes: c2's
tree stage routes without congestion with the fitted capacitance (E1), and t13's placement
congests the global route with c2's own flow as well (E2). The global route's estimates therefore
do not make the congestion; t13's placement does. Its inputs differ from c2's (t12's placement) in
the RTL (the slice header) and in the placement estimates of the signal nets (1.00 ohm/um and
0.188 fF/um against the platform's 2.07 ohm/um and 0.173 fF/um), which weigh timing-driven
placement and the repair of long wires after it.

**Global placement.** The top's global placement does not converge to its overflow target (0.10):

.. list-table::
   :header-rows: 1

   * - trial
     - RTL, placement estimates
     - global placement
     - HPWL before legalization
     - repair of design rules after it
     - tree stage: gate copies
   * - t12 (run r26)
     - bb57f51, platform
     - diverged, back to the snapshot at overflow 0.194 (iteration 1,708)
     - 2.84 m
     - 381 buffers on 212 nets (49 slew, 167 capacitance pins)
     - 127 (c2)
   * - t13
     - a2aa171, nets' fit
     - diverged, back to the snapshot at overflow 0.245 (iteration 1,489)
     - 2.74 m
     - 597 buffers on 284 nets (42, 237)
     - 105
   * - t14
     - a2aa171, platform
     - overflow 0.194 at iteration 2,095 (3.16 m), then on to its target at iteration 2,185
     - 5.41 m
     - 1,365 buffers on 980 nets (665, 426), 624 s
     - 1,194

t14 was stopped in its tree stage. Between t12 and t14 only the RTL differs at placement (the
slice header); the estimates of placement are the platform's in both. t14's last 90 iterations,
from overflow 0.194 to 0.100, took its wire from 3.16 to 5.41 m: at the target density (0.66) the
cells do not fit where their nets want them, and spreading them to the target sends them far. t12
and t13 kept the overlapping snapshot instead and left the rest to legalization (moves up to 670
and 624 um after the repair of design rules). The top's placement thus swings between the two
outcomes on inputs this close; a placement that meets the target density needs room where the
units' nets want their cells, which is the floorplan's open item.
Setup at placement, on each trial's own estimates: t12 -1.647 ns, t13 -0.115 ns, t14 -3.244 ns.

.. figure:: ../doc/img/akaroa_xs_r28_t14_placed.png

   Trial t14 placed, before its tree stage: cells by unit as in run r23's picture (scripts/
   layout_dump.tcl, scripts/layout_picture.py). The intakes' and the sequencer's cells are spread
   over the whole west strip among the expanders', where c2's stood in a band of their own between
   the two expanders.

Trial c3: c2's tree stage with the head's global route
------------------------------------------------------

c3 takes c2's tree stage database (RTL bb57f51, t12's placement, c2's tree) through the global
route stage of commit 157a23a: the layers' fitted capacitance in the estimates, the platform's
resistance, placement estimates untouched. Eight threads, 1,664 s.

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - c2 (platform's figures, run r27)
     - c3
   * - overflow after the congestion rounds
     - 0 (31 rounds)
     - 0 (40 rounds), 5.28 m of wire
   * - setup before repair
     - -0.599 ns (TNS -14.0)
     - -1.889 ns (TNS -86.6); 90 slew and 61 capacitance pins
   * - setup after repair and its incremental route
     - -0.015 ns (TNS -0.015)
     - -1.019 ns (TNS -16.2); 32 slew and 12 capacitance pins
   * - hold after repair, slow and fast
     - -0.008 and +0.037 ns
     - +0.036 and +0.026 ns
   * - register clock skew with the global route's parasitics
     - 0.568 ns
     - 0.471 ns
   * - setup routed (sign-off, maximum RC)
     - -1.482 ns (146 endpoints, trial c2r)
     - not routed

Repair at global route buffered 98 nets and resized 11 cells for design rules; setup repair started
at -2.944 ns, at the enable of ``u_merger.u_spare_gate.u_cell_clone22`` (another clock gate copied
over a wide group, as the header gate was), and ended at -0.486 ns on its own estimate with 536
cells resized and 78 buffers. After the incremental route the worst path runs inside the V expander,
``u_expander_v.p5_count_q[1]`` to ``u_expander_v.slot_count_q[18]``, through buffers driving up to
0.586 pF across the expander's spread (-1.019 ns). The 20 worst endpoints are the V expander's
slot counters (12) and the sequencer's poison registers (8, from the intakes' refused slices); the
merger's gate copy is not among them. With estimates that match the extraction, the
global route now shows the misses that c2's route showed only at sign-off: repair cannot close them
where the expanders' cells stand far apart, which is again the floorplan's open item.

Open after this run
-------------------

- No top has been routed with the slice header's change or the fitted estimates; c2 (run r27)
  stays the latest routed top.
- The top's global placement: a placement that converges at the target density doubles the wire,
  and the fallback to an overlapping snapshot leaves legalization moves of over 600 um. The
  floorplan's room for the expanders (issue item F1) is the cause to work on, with the placement
  judged by its global route.
- The clock tree's estimates correlate with the routed arrivals at 0.455 per register (c2); the
  nets' fit with vias reaches 0.551 but needs the tiles' and SRAMs' targets measured again on a
  route.
- The tile keeps the platform's estimates (its long nets extract at 1.20 times them at the median)
  and its sign-off (run r27, trial tileH).
- Not run here: detailed route, ECO rounds, sign-off, flat timing, clock arrival, floorplan check
  and scan shift simulation of any new top.
