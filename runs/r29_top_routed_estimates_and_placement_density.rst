Top: c3 routed against its estimates, and the placement's target density
=======================================================================

Run r28 fitted the top's global route estimates to c2's routed extraction and left trial c3 (c2's
tree stage with the global route stage of commit 157a23a) at global route with setup -1.019 ns after
its repair. This run routes c3 in detail to measure the fitted estimates against sign-off, and reads
why the top's global placement does not settle. Trials, each in a build folder of its own: c3's
detailed route (eight threads), c3r (sign-off of c3's route as routed, before any ECO round, with the
checks of the layout that need no DRC or LVS deck: routing, antenna, corners, parasitics, slack,
clocks, electrical, sdc, constrained), and p1 to p6 (RTL a2aa171, synthesis to global route with
placement settings of their own, four threads; p6 eight). Nothing of this run was routed past c3, and
no ECO round ran.

c3 routed
---------

c3's detailed route ran to no violation, its antenna round included, in 91 minutes at eight threads
(39,851 violations after the first pass, 1 at the 27th iteration; the antenna round left 55 of 301
nets over the rule). Sign-off as routed:

.. list-table::
   :header-rows: 1

   * - item
     - c3 (estimates fitted, run r28)
     - c2 (platform estimates, run r27)
   * - setup at global route after repair
     - -1.019 ns
     - -0.015 ns
   * - setup routed, the flow's extraction
     - -1.455 ns, TNS -28.1 ns
     - -1.525 ns, TNS -61.3 ns
   * - setup routed, sign-off
     - -1.357 ns on 55 endpoints, TNS -19.3 ns
     - -1.482 ns on 146 endpoints, TNS -47.4 ns
   * - loss from global route to sign-off
     - 0.34 ns
     - 1.47 ns
   * - hold, sign-off
     - func -0.008 ns at fast (an SRAM input); shift -0.207 ns at slow on 41 APB inputs
     - shift -0.141 ns at slow on 38 APB inputs; met in func
   * - routing, sign-off
     - clean (the routing check passes bar its pending row, which now matches nothing)
     - 1 Metal5 short, 1 LVS short
   * - antenna nets
     - 55
     - 73
   * - pins over slew and capacitance limits (slow, func)
     - 59 and 40
     - not compared
   * - clocks check
     - passes (13 of 13)
     - passes
   * - flat timing, func slow: setup, at the tile crossings
     - -1.455 ns, -0.244 ns (tile 1)
     - -1.525 ns, -0.351 to -0.631 ns
   * - clock arrival: block skew, SRAM offset, SRAM crossing skew, tile offsets
     - 0.630, 0.568, 0.606, 0.041 to 0.059 ns (tiles 2 and 3 over the 0.050 ns limit)
     - 0.528, 0.626, 0.661, 0.042 to 0.052 ns
   * - utilization after repair (floorplan check)
     - 0.735 (0.70 allowed)
     - 0.731

The fitted capacitance did what it was fitted for: the route lost a quarter of what c2's lost between
global route and sign-off, and the worst paths at sign-off are the ones that global route showed
(``refuse_slice`` to ``u_sequencer.poison_lap_q`` at -1.357 ns, the V expander's slot counters).
What it could not do is mend them at global route: they come from c3's placement, t12's, whose V
expander stands in pieces 700 um apart. c3's worst path at global route ran from
``u_expander_v.p5_count_q[1]`` at (747, 136) to cells at (444, 34), (869, 143), (175, 888), (747, 884)
and (1,101, 155) before ``slot_count_q[18]`` at (136, 835) um, with 0.59 pF on one buffer's output.

Why the top's placement does not settle
---------------------------------------

The placer's own report gives the reason: the top's cells take 504,249 um2 of 769,287 um2 that
placement may use (the channel's keep-out and the macros' keep-outs left out), a minimum feasible
density of 0.655, and the target was 0.66. Every bin had to be filled to the level's mean, so the
expanders (75% of their regions by area) had to spread over the bands and the east. On top of that
the timing-driven mode repaired design rules for real at overflow 0.35 (t14: +120,196 um2, +24%,
target density raised to 0.82), the routability mode then inflated cells five times without reaching
its congestion target (weighted congestion 1.47), and removed half the buffers at overflow 0.19
(-65,756 um2). t12 and t13 fell back to their snapshot there; t14 went on and doubled its wire.

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - global placement
     - 50 um bins over 85%: placed, after the tree
     - tree stage: legalization move mean and largest, register skew, hold buffers
     - global route: overflow, wire; setup before repair
   * - t12 (c2, c3)
     - 0.66, timing-driven (resizing kept), routability-driven
     - back to its snapshot at overflow 0.194, 2.84 m
     - 98, 206
     - 6.3 and 226 um, 0.229 ns, 532
     - 0, 5.28 m (c3); -1.889 ns
   * - p1
     - 0.74, timing-driven with virtual resizing, routability-driven
     - to its target, 1,450 iterations, 2.60 m (inflation +22%)
     - 146, 246
     - 11.1 and 462 um, 1.029 ns, 561
     - 11,157, 7.22 m; -29.2 ns (stopped)
   * - p2
     - 0.74, timing-driven with virtual resizing
     - to its target, 355 iterations, 2.68 m
     - 58, 201
     - 22.8 and 685 um, 1.619 ns, 37 (hold repair gave up)
     - 28,065, 8.75 m; -17.2 ns (stopped)
   * - p3, p4
     - p2 and p1 with two free sites right of each register through placement
     - as p2 and p1
     -
     - 24.8 and 682 um (p3), 13.0 and 464 um (p4); stopped
     -
   * - p5
     - p2 with one row in three of each feed band kept free until the tree
     - to its target, 355 iterations, 2.58 m
     - 30, 159
     - 4.0 and 207 um, 0.189 ns, 302
     - 490, 5.80 m; -11.27 ns
   * - p6
     - p5 with the resizing of the second timing pass kept
     - to its target, 378 iterations; the second pass kept 57,725 um2 (+11.5%), 3.25 m
     - 94, 222
     - 8.4 and 390 um, 0.305 ns, 430
     - 66, 6.69 m; -9.21 ns
   * - t14 (run r28)
     - 0.66, timing-driven (resizing kept), routability-driven, RTL a2aa171
     - to its target at 2,185 iterations, 5.41 m
     -
     - legalization after the tree failed on 245 cells within its reach (``DPL-0036``)
     - not reached

With a target above the minimum and virtual resizing, the placement converges in a few hundred
iterations to less wire than t12's snapshot, and the expanders stand compact beside their maps
(densest 50 um bin 0.955 in p5). But at 0.74 the feed bands filled too (p2: 56,900 and 61,200 um2 of
cells in the north and south band against 45,100 and 49,600 in t12), so the tree's leaf buffers, pads
and SRAM taps found no room there: legalization after the tree moved 1,156 and 1,597 band cells by
more than 50 um (t12: 147 and 110), the tree's balance did not converge (its elements spread from
3.34 to 5.04 ns in p2, against 3.94 to 4.04 in c2), and the global route overflowed along both bands.
Two free sites beside each register did not change that (p3, p4): the room was missing in the bands,
not beside the registers. Keeping one row in three of each band free of placement until the tree
(p5) gave the tree its room: legalization moved cells 4 um on average, the register skew was 0.189 ns
at the tree stage's estimates, with 302 hold buffers, the fewest of any top run.

p5's global route still overflowed in 490 places, along the south band west of its middle, where the
V expander meets ``u_map_v`` and bank B. The cells there are the reason: the repair stage had to
buffer 1,367 nets that the virtual resizing left (4,667 buffers, t12: 381 on 212), and repair puts
its buffers on the nets' straight lines, across the tiles and the channel's keep-out, so that the
place stage's legalization moved cells 15.3 um on average and up to 712 um, and 9,272 um2 of repair
buffers ended in that part of the band (t12: 2,179 um2, with 7,196 um2 of the placer's own kept
buffers). p6 keeps the second timing pass's resizing (below overflow 0.25), so that those buffers are
placed by the global placer with the rest. With them the repair stage buffered 659 nets (925
buffers), the place stage's legalization moved cells 2.9 um on average, and the global route came to
66 overflows, 62 of them on Metal4. The wire grew to 6.69 m (c3 5.28 m) and the expanders' regions
stood at 0.80 after placement and 0.89 to 0.91 after the tree, against 0.75 to 0.77 and 0.82 to 0.84
on t12's placement: the kept buffers went where their nets are, in the west. Setup before the repair
at global route (-9.21 ns, TNS -1,395 ns) is set by drivers that the repair of design rules had not
reached yet (an input's ``sg13g2_nor2_1`` driving 0.585 pF with a 7.5 ns edge). That repair added
324 buffers on 331 nets, and the setup repair after it began at -10.39 ns on 1,702 endpoints
(worst at ``u_collection_writer``); p6 was stopped there, so its repair at global route has no
result.

.. figure:: ../doc/img/akaroa_xs_r29_p6_placed.png

   Trial p6 placed, before its tree stage: cells by unit as in run r23's picture (scripts/
   layout_dump.tcl, scripts/layout_picture.py). The expanders stand whole beside their maps, the
   intakes and the sequencer between them at the channel.

.. figure:: ../doc/img/akaroa_xs_r29_p6_congestion.png

   Trial p6's global route cells with overflow, drawn ten times their size (scripts/
   congestion_picture.py): the south band under ``u_map_v`` and ``u_seg_u_b``, where the V
   expander's cells meet the map's pins, and a few along the north band.

The head's flow before this run cannot take the current RTL through the tree stage: t14's tree
stage, resumed on its own placement, stopped in legalization after the tree with 245 cells
(expander registers and tree buffers in the west) that found no place within the legalizer's reach
of 1,000 by 600 um.

Changes
-------

- The top places at a target density of 0.74, with the timing-driven mode's resizing kept from its
  second pass only and the routability mode off, and keeps one row in three of each feed band free
  until the tree stage (``place_density``, ``place_options``, ``band_reserve_pitch``; p6's
  settings). The specification's Regions table now gives p6's densities after placement and after
  the tree.

Not run or not checked
----------------------

- c3r ran the checks of the layout that need no DRC or LVS deck; DRC, LVS, IR and the checks of the
  design were not run on c3. c3's ECO rounds were not run.
- No placement trial was routed in detail; p1 to p6 are judged at global route.
