Top: the clock tree's late tail, SRAM taps, and the ECO rounds on t12's route
===========================================================================

Run r26 left trial t12 (the head's placement and route, no global route overflow, no short before
the ECO rounds) with its ECO rounds unfinished, and the clock arrival check failing on its route
(block skew 0.844 ns, SRAM offset 0.572 ns, crossing skew 0.528 ns). This run reads where the
clock's late tail comes from and why t12's first ECO round left Metal5 shorts, and changes the
flow at the causes found. Trials, each in a build folder of its own: t12's first ECO round (eight
threads, then again at four with the ECO's new global route), c1 and c2 (the tree stage again on
t12's placement, then c2's route and first ECO round), c2r (c2's route signed off as routed),
tile27 (the tile from its sources with the flow of commit fb44030, four threads), tileE and tileH
(the tile's ECO rounds again from tile27's route). No top finished its ECO rounds. For the top,
the bench, coverage, mutant, gate simulation, rtl and power checks were not run: the RTL and the
synthesized netlists are those of run r23; the tile's sign-off runs ran them all.

What was read
-------------

**t12's first ECO round.** The round resized 859 cells (setup at the maximum RC from -1.500 to
-0.532 ns, worst endpoint the enable of a copy of the sequencer's header clock gate), buffered 76
drivers and 19 block inputs, and added 27 hold buffers: 662 cells changed, 844 nets routed again.
The round's detailed route stood at 31 violations, all Metal5 shorts, at its 21st iteration and at
24 to 31 from there to its 53rd, one to two minutes an iteration, when run r26's session ended. Two
of the hold buffers stand in the channel between the tile rows, 1.07 and 1.16 mm from the nearest
pin of their nets: they sit midway on scan hops of 1.7 mm (``published[24]`` to
``u_sequencer.poison_lap_q[0]``, ``g_bank[0].u_feeder.start_slice[1]`` to ``count_clear_all``),
where repair put them.

**The clock's late tail.** Per-register clock arrivals at the slow corner, at the tree stage's
placement estimates and on the route's extraction at the maximum RC (t12, 5,824 registers of the
top): the estimate spread over 0.507 ns (3.431 to 3.938 ns), the route over 0.844 ns (3.280 to
4.124 ns). The two correlate at 0.846 (routed less estimated: mean -0.017 ns, standard deviation
0.079 ns), and 230 of the 267 registers later than 3.85 ns routed were later than 3.75 ns already
at the estimate. The tail is therefore mostly the tree stage's own, and two causes were found in
it:

- The stage balanced the gates and stage buffers (783 elements) to the median of their mean
  arrivals. 361 were late in the first round and lifted up the tree onto upper nets; two such nets
  of ``sg13g2_buf_16`` span 1.28 and 1.14 mm with eight loads each (``clkbuf_level623493``,
  ``clkbuf_level523461``: 0.18 and 0.20 ns at the estimate, 0.255 and 0.224 ns routed), and the 219
  registers below the first came at 3.88 ns on average routed. After eight rounds the latest
  elements stood 0.42 ns over the target (3.590 to 4.070 ns against 3.647 ns).
- SRAM ``u_map_v``'s clock buffer hung from a pad buffer (``clkbuf_pad23924``, ``sg13g2_buf_2``)
  500 um away and stood at the SRAM, so the pad drove the wire: 0.311 ns at the estimate, 0.446 ns
  routed. The 28 registers below that pad (the V expander's hit queue in the south-west corner)
  were the latest of the level, 4.041 to 4.124 ns.

**The ECO route's Metal5 shorts.** Stopped at its 24th iteration (commit fb44030), the round's
route had 47 violations, 41 of them Metal5 shorts across tile 3's first supply strap (VDD, 180.98
to 183.58 um, 8.8 um inside the tile's south edge), e.g. ``net18542`` and ``eco_load_net25683``.
Their guides climb on Metal4 inside tile 3 outside its two Metal4 corridors (x 2527 and 2649 um,
where the tile's abstract blocks Metal4 from 2 to 704.86 um), so the detailed router can only come
down across the strap on Metal5. The ECO's global route had left exactly those places congested
(capacity 0, usage 1): it ran ten congestion rounds with congestion allowed, where the level's own
global routing stage runs forty, routes the critical nets first and weighs the layers' resistance,
and left 93 congested places. With the level's own global route (commit 43a92a5) it left 30, all
but three in the cross between the four tiles where the ECO's buffers on the tiles' record inputs
stand, and the round's route ended its 24th iteration at 4 violations.

Across all tree cells, the routed delay exceeds the estimate most on weak cells that drive long
nets: ``sg13g2_buf_2`` over 600 um by 0.135 ns, clock gates (``sg13g2_slgcp_1``) over 100 to 300 um
by 0.030 ns on average and 0.115 ns at most, ``sg13g2_buf_16`` over 600 um by 0.017 ns on average.

Changes
-------

- SRAM, test clock and block pins hang only on the tree's level buffers and repeaters, never on a
  pad, stage or leaf buffer, and each pin's own buffer stands beside its tree buffer, so that the
  wire to the pin hangs on that buffer (``clock_tap_exclude``, ``clock_tap_at_source``, commit
  f8d15b3).
- The tree stage brings the elements to the 85th percentile of their mean arrivals in place of the
  median (``clock_plan_balance``, commit 6937432).
- The ECO's global route of every net, which gives the changed nets their guides, is the level's own
  (``level_global_route``: forty congestion rounds at the top, critical nets first, resistance
  aware), commit 43a92a5.
- An ECO round's detailed route and its antenna rounds stop after the 24th iteration at the top
  (``eco_route_iterations``); the nets still in a violation go to the route repair, which routes
  them again from guides of their own (commit fb44030).

Trials
------

Tree stage on t12's placement (estimates at the slow corner, 5,824 registers of the top):

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - elements after balance
     - registers: spread (p1 to p99)
     - tree cells (pads)
   * - t12
     - (run r26)
     - 3.590 to 4.070 ns, target 3.647
     - 0.507 ns (0.419)
     - 3,073 (388)
   * - c1
     - SRAM taps
     - 3.590 to 4.070 ns, target 3.647
     - 0.504 ns (0.397)
     - 3,093 (408)
   * - c2
     - SRAM taps, 85th percentile
     - 3.938 to 4.039 ns, target 3.988
     - 0.229 ns (0.151)
     - 3,514 (536)

c1's SRAM taps needed more rounds: its last round started 0.513 ns off one SRAM's target, where
c2's started 0.052 ns off. c2's mean register arrival is 0.32 ns later (3.857 against 3.535 ns).

c2's global route: no overflow (t12: none), setup at the slow corner with the global route's
parasitics -0.599 ns before its repair round and -0.015 ns after (t12: -0.488 and -0.147), hold
-0.008 ns at slow, 21 slew and 2 capacitance pins. Register clock skew with the global route's
parasitics 0.568 ns (t12: 0.738 ns), which correlate poorly with the routed arrivals (run r26).

c2's detailed route (2 h 10 min, t12: 2 h 48 min) came to no violation at its 21st iteration (t12:
one at its end); its antenna round found 387 nets and ended at one Metal5 short. Signed off as
routed, before any ECO round (trial c2r, ``signoff run --only`` of the layout checks, the project's
own checks by hand), against t12's route signed off the same way in run r26:

.. list-table::
   :header-rows: 1

   * - check
     - t12 routed (run r26)
     - c2 routed
   * - routing, LVS
     - pass, pass
     - 1 Metal5 short (``net15276`` to ``net18866`` at 386.78, 922.74 um, across tile 0's first
       supply strap), 1 LVS short from it
   * - antenna
     - 74 nets
     - 73 nets
   * - setup at slow (sign-off)
     - -1.824 ns, 98 endpoints
     - -1.482 ns, 146 endpoints (``geo_low_word[8]`` to ``u_collection_writer.write_data[8]``)
   * - hold (sign-off)
     - -0.012 ns fast func, -0.032 ns shift
     - -0.141 ns in shift at the APB inputs (38 endpoints at slow); met in func at every corner
   * - DRC deck, clocks check
     - pass, pass
     - pass, pass
   * - block skew (clock arrival check, slow)
     - 0.844 ns (3.280 to 4.124)
     - **0.528 ns** (3.580 to 4.108), within the 0.600 ns limit
   * - tiles' offset against the top
     - +0.007 to +0.017 ns
     - +0.042 to +0.052 ns (tile 1 over the 0.050 ns limit)
   * - SRAM offset, crossing skew, SRAM crossing skew
     - 0.572, 0.528, 0.462 ns
     - 0.626 (``u_seg_v_b``, 3.202 ns against the block's 3.828), 0.312, 0.661 ns
   * - flat timing
     - setup -1.864 ns
     - setup -1.525 ns, crossings -0.351 to -0.631 ns, hold in shift -0.120 ns
   * - utilization (floorplan check)
     - 0.719
     - 0.731 (tree cells 51,507 um2 against 43,058; hold buffers 561 against 463)

.. figure:: ../doc/img/akaroa_xs_r27_routed.png

   Trial c2 after its detailed route with its antenna round, before the ECO rounds: cells by unit as
   in run r23's picture, clock cells pink (scripts/layout_dump.tcl, scripts/layout_picture.py).

The balance at the 85th percentile brings the top's register spread within its limit on the
route, before any ECO round. The SRAMs now stand 0.28 to 0.63 ns ahead of the block's mean (the
lead is 0.40 ns): with each SRAM's buffer beside its tree buffer, the wire to the SRAM lies behind
that buffer, and the routed arrivals moved by up to 0.23 ns from the tree stage's aim. The first
ECO round pads the SRAM taps that stand more than the lead ahead (``u_col_b`` 0.520 ns,
``u_seg_v_b`` 0.591 ns on c2's extraction).

**Antenna rounds.** The detailed route's antenna round and the ECO's antenna rounds called the
router's antenna repair for three passes. On c2's main route the first pass added 741 diodes for
387 nets and 17 jumpers; the second legalized all 30,636 cells (``Total cells: 30636`` in its
placement summary, against 314 in the first) for two more diodes, and the route after it began at
53,499 violations, more than the first route of the whole top (38,484), and took 70 minutes. The
router warns that a detailed route takes one pass (GRT-0121). In c2's first ECO round the same
second pass (30,951 cells) left the round's antenna route at 5,473 violations after its fifth
iteration, 50 minutes in; that round was stopped. The antenna repair now makes one pass a round
(commit 9ed8277). In the tile's route the first pass cleared every net (112 found, 164 diodes, 0
left, tile27), so the tile's stages are as before.

ECO rounds
----------

t12, first round, with the level's global route (flow 43a92a5, four threads): the round's route
came to 4 violations at its 24th iteration, its first antenna round (21 nets, three passes) to 9
Metal5 shorts at its 24th; the run was stopped in its second antenna round to free the threads
for c2. t12's rounds are not finished, and t12 is not signed off after any ECO round.

c2, first round (flow 43a92a5, eight threads): the clock step padded SRAMs ``u_col_b`` (0.520 ns
ahead) and ``u_seg_v_b`` (0.591 ns); setup repair by sizing reached -0.889 ns at the maximum RC
(the enable of a copy of the sequencer's header clock gate: ``u_sequencer.tile_upper_q[3]`` to
``u_header_gate.u_cell_clone4``, six gates and a chain of repeaters across the die), 15 hold
buffers, 721 cells changed, 891 nets routed again; the guide route left 66 congested places. The
round's route came to 3 violations at its 24th iteration; its antenna round was stopped as above,
and the round started again from its global route with one antenna pass a round (flow 9ed8277).
Run again, the round's route repeated the first run's figures iteration by iteration (3 violations
at its 24th); the one antenna pass found 91 nets, added 167 diodes and legalized 102 cells, and the
route after it began at 22,130 violations (34,033 after three passes) and came down to 310 by
its 7th iteration, about two minutes an iteration, and ended its 24th at 5. The second antenna
round found 30 nets (49 diodes), and its route stood at 11 violations after its 14th iteration when
the session's runs ended. c2 has no figures after an ECO round.

The tile
--------

tile27: the tile from its sources with the flow of fb44030, four threads, 2 h 20 min to its views.
Its netlist and DEF are the same, byte for byte, as run r16's; its sign-off run gives SIGNOFF PASS
with the figures of runs r16 and r20 (setup +0.0074 ns, hold +0.0452 ns, 768,478 um2 of cells),
and its floorplan check passes. Its GDS differs from r16's only in the time stamps of its library and structure records (61
records, read record by record). Since
then, the ECO's guide route of the tile also routes its critical nets first (43a92a5), and the
antenna repair makes one pass a round (9ed8277). Trial tileE ran the tile's ECO rounds again from
tile27's route with the flow of 5b87e31: its first round repeated tile27's, line for line, so the
guide route's change leaves the tile as it was. But the tile's ECO rounds used the second and third
antenna passes (8 nets, 11 diodes, then 1 and 6 more, with all 41,184 cells legalized), which the
head's flow no longer makes, so tileE was stopped and trial tileH ran the tile's ECO rounds from
tile27's route with the flow of 9ed8277 (the tile's own route used one pass, so it stands as it
is), four threads, 49 minutes to its views. Its rounds end with no router violation and no antenna
net, and its sign-off run gives SIGNOFF PASS: setup +0.0067 ns, hold +0.0468 ns, 768,430 um2 of
cells (tile27: +0.0074, +0.0452, 768,478); its floorplan check passes. The tile is thus signed off
with the head's flow.
