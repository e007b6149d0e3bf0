Runs
====

One row per run that decided something. Timing is setup at the slow corner with estimated
parasitics before the clock tree, unless a row says otherwise. Overflow is the global router's
total. Area is the standard-cell area placed, with utilization over the core (tile) or over the
area free of macros and halos (top).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - source
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area
   * - :doc:`r01_tile_first_placement`
     - tile
     - RTL 9fe2bdb, flow 1b262fe
     - detailed placement, global route estimate
     - -0.049
     - -0.09
     - not run
     - 6,940
     - not run
     - 0.622 mm2 before repair, 54.0% to 59.1%
   * - :doc:`r02_top_first_placement`
     - top
     - RTL 9fe2bdb, flow 1b262fe
     - detailed placement, global route estimate
     - -3.40
     - -175
     - not run
     - 360,604
     - not run
     - 0.516 mm2 before repair, 56.0% to 63.4%
   * - :doc:`r03_tile_routable_placement`
     - tile
     - RTL 9148b2f, flow of the commit that adds this record
     - repair at global route, detailed placement
     - +0.11 (global-route parasitics)
     - 0
     - not run
     - 0
     - not run
     - 54.0% to 59.3%
   * - :doc:`r04_top_placement_rework`
     - top
     - RTL 9148b2f, flow of the commit that adds this record
     - detailed placement, global route estimate
     - +0.06 (-10.95 at global-route parasitics)
     - 0 (-474 at global route)
     - -0.61 (ideal clocks)
     - 69,068
     - not run
     - 56.0% to 61.7%
   * - :doc:`r05_top_layer_capacity`
     - top
     - RTL 9148b2f, flow of the commit that adds this record
     - detailed placement, global route estimate
     - +0.06 (-11.02 at global-route parasitics)
     - 0 (-622 at global route)
     - not run
     - 45,893
     - not run
     - 56.0% to 61.7%
   * - :doc:`r06_tile_first_back_end`
     - tile
     - RTL 9148b2f, flow 3401853
     - clock tree, global route, detailed route bounded at five iterations
     - +0.041 after the tree, -1.92 at global route
     - 0, -3.3 at global route
     - +0.022 (fast, after the tree)
     - 0
     - 1,549 after five router iterations, 74 antenna
     - 59.3% after placement repair
   * - :doc:`r07_tile_clean_route`
     - tile
     - RTL 47f80ae, flow 6599fa1
     - GDS and a full sign-off run
     - -0.020 (sign-off, maximum RC); the flow's +0.185 was timed without wire parasitics (run r09)
     - -0.020 (sign-off)
     - +0.038 (sign-off)
     - 101 at global route
     - 0 router violations, 4 antenna nets, GDS clean in the kit's deck
     - 67% after routing
   * - :doc:`r08_top_first_back_end`
     - top
     - RTL 47f80ae, flow bc5eb0c, tile of run r07
     - GDS (detailed route bounded at its first iteration) and a full sign-off run
     - -7.81 (sign-off); the flow's -0.345 was timed without wire parasitics (run r09)
     - TNS 1183 (sign-off)
     - -1.30 slow, -0.50 fast (sign-off)
     - 16,714
     - 31,969 router markers, 5,389 in the kit's deck, 5 antenna nets
     - 76.7% of the free area after routing
   * - :doc:`r09_tile_eco`
     - tile
     - RTL 47f80ae, route of run r07, flow adffeaa
     - ECO on the routed database, GDS and a full sign-off run
     - -0.229 (sign-off, maximum RC); -0.372 (flow, maximum RC), -0.008 (flow, nominal)
     - -0.434 (sign-off)
     - +0.055 (sign-off, fast)
     - 101 at global route (run r07)
     - 0 router violations, 0 antenna nets
     - 67% after routing
   * - :doc:`r10_top_tree_and_fences`
     - top
     - RTL 47f80ae with ``-nofsm`` at the top, flow adffeaa, tile of the
       first ECO trial of run r09
     - GDS (detailed route bounded at its second iteration) and a full sign-off run
     - -9.09 (sign-off); -7.61 (flow, nominal extraction)
     - not recorded
     - -0.86 slow (sign-off)
     - 5,706
     - 14,581 router markers, 3,094 in the kit's deck, 204 antenna nets
     - not measured
   * - :doc:`r11_top_crowded_west`
     - top
     - RTL 47f80ae, flow of the commit that adds this record with two rounds of repair at the tree
       and one at global route (both taken out again), tile of run r09
     - global route
     - -4.92 after the tree; -3.97 at global route, -9.10 after its repair round (flow, placement
       and global route parasitics)
     - -214 after the tree
     - +0.010 fast after the tree
     - 4,535
     - not run
     - 136 bins of 50 um over 80% cell density after the tree
   * - :doc:`r12_tile_eco_in_place`
     - tile
     - RTL 47f80ae, route of run r07, flow 205d454
     - two ECO rounds on the routed database, GDS and a full sign-off run
     - +0.147 (sign-off, maximum RC); +0.039 (flow, maximum RC)
     - 0 (sign-off)
     - +0.055 (sign-off, fast)
     - 101 at global route (run r07)
     - 0 router violations, 0 antenna nets, GDS clean in the kit's deck
     - 66.6% after routing
   * - :doc:`r13_release_from_clean_checkout`
     - both
     - clean checkout of commit 1594113
     - ``make signoff``: both levels to GDS (the top's route bounded at its second iteration), both
       sign-off runs and the own checks
     - tile -0.229 (as run r09); top -10.37 (sign-off)
     - top -462 (sign-off)
     - tile +0.055 fast; top -0.55 slow in func, -4.77 in shift (sign-off)
     - tile 101, top 3,694
     - top 13,574 router markers, 3,053 in the kit's deck, 222 antenna nets
     - top 74.9% of the free area after repair
   * - :doc:`r14_top_on_signed_off_tile`
     - top
     - RTL 47f80ae, flow 205d454, tile of run r12
     - GDS (detailed route bounded at its second iteration) and a full sign-off run
     - -8.03 (sign-off); -4.72 after the tree, -4.16 at global route (flow)
     - -575 (sign-off)
     - -0.43 slow in func, -4.73 in shift (sign-off)
     - 4,728
     - 13,959 router markers, 3,305 in the kit's deck, 229 antenna nets
     - 74.8% of the free area after repair
   * - :doc:`r15_top_floorplan_and_clock_plan`
     - top
     - RTL bb57f51, flow of the commit that adds this record (T3), tile of run r16
     - global route
     - -1.51 after the tree; -2.23 at global route (flow, placement and global route parasitics)
     - -40 after the tree, -23 at global route
     - -0.18 slow, -0.28 fast after the tree
     - 1,996
     - not run
     - 202 bins of 50 um over 85% cell density after the tree
   * - :doc:`r16_tile_feed_pins_east`
     - tile
     - RTL 47f80ae, flow 9c318e6
     - GDS and a full sign-off run
     - +0.007 (sign-off, maximum RC)
     - 0 (sign-off)
     - +0.045 (sign-off, fast)
     - 400 at global route
     - 0 router violations, 0 antenna nets, GDS clean in the kit's deck
     - 66.7% after repair
   * - :doc:`r17_top_planned_tree_signoff`
     - top
     - RTL bb57f51, flow c0fdc8c less the geometry words' fences (T3 of run r15), tile of run r16
     - GDS (detailed route bounded at its second iteration) and a full sign-off run
     - -5.73 (sign-off); -4.93 after the route (flow, nominal RC)
     - -232 (sign-off)
     - -0.47 slow in func and shift, -0.41 fast (sign-off)
     - 1,996
     - 13,971 router markers, 2,765 in the kit's deck, 219 antenna nets
     - 70.8% of the free area after repair
   * - :doc:`r18_top_committed_flow`
     - top
     - RTL bb57f51, flow b159d73, tile of run r16
     - GDS (detailed route bounded at its second iteration) and a full sign-off run with ``--record``
     - -1.57 (sign-off); -1.24 at global route (flow)
     - -48 (sign-off)
     - -0.76 slow, -0.62 fast in func, -1.10 in shift (sign-off)
     - 1,488
     - 13,396 router markers, 2,317 in the kit's deck, 217 antenna nets
     - 69.8% of the free area after repair
   * - :doc:`r19_release_run_from_clean_checkout`
     - both
     - clean checkout of commit c0fdc8c
     - ``make signoff THREADS=8``: both levels to GDS, both sign-off runs, the own checks and the hand-off
       views, 2 h 58 min
     - tile +0.007 (as run r16); top -2.95 (sign-off)
     - top -59 over 92 endpoints (sign-off)
     - tile +0.045 fast; top -1.18 (sign-off)
     - tile 400, top 1,796
     - tile 0; top 2,529 in the kit's deck
     - top 70.5% of the free area after repair
   * - :doc:`r20_release_1_0_from_clean_checkout`
     - both
     - clean checkout of commit ab7614a (release 1.0)
     - ``make signoff THREADS=4``: both levels to GDS, both sign-off runs, the own checks and the
       hand-off views, 3 h 50 min; ``make power``, ``make handoff-check``, ``signoff run --release``
     - tile +0.007; top -1.568 (sign-off), both as runs r16 and r18 bit for bit
     - top -48 (sign-off)
     - tile +0.045 fast; top -1.102 (shift, sign-off)
     - tile 400, top 1,488
     - tile 0; top 2,317 in the kit's deck
     - top 69.8% of the free area after repair
   * - :doc:`r21_top_tree_span_and_route_layers`
     - top
     - side runs of the tree and global route stages on run r18's placement, flows 0b1da06 to 8cb6e51
     - clock tree, global route
     - -1.58 after the tree; -0.27 at global route before repair, +0.011 after one round
     - not recorded
     - +0.062 slow at global route after repair
     - 1,488 to 253
     - not run
     - as run r18
   * - :doc:`r22_top_tree_span_routed`
     - top
     - RTL bb57f51, flow 8cb6e51, tile of run r16
     - GDS: detailed route to the router's end stopped after 28 iterations (204 violations); again
       bounded at its fifteenth iteration, with a full sign-off run
     - -0.044 at global route (flow); -1.416 after the bounded route (flow, maximum RC); -1.308 (sign-off)
     - -18.9 over 73 endpoints (sign-off)
     - +0.024 slow, +0.029 fast at global route; met in func, -0.150 in shift (sign-off)
     - 276
     - 421 router markers, 2 in the kit's deck, 258 antenna nets
     - 70.4% of the free area after repair
   * - :doc:`r23_top_feed_band_room`
     - top
     - RTL bb57f51, flows 387f2ba (t7), 8d42748 (t9) and deb01d2 (t10), tile of run r16; global
       route trials on run r22's tree
     - GDS: detailed route to its end with its antenna round (t9, t10), a full sign-off run (t9)
     - +0.240 (t7), -0.202 (t9) at global route after repair; -0.893 after the route (flow, maximum
       RC); -0.811 (sign-off, t9)
     - -1.70 over 7 endpoints (sign-off, t9)
     - met at global route; -0.007 fast in func, -0.166 in shift (sign-off, t9)
     - 231 (t7), 87 (t9), 46 (t10)
     - 31 router markers, none in the kit's deck, 57 antenna nets (t9); 19 markers, 63 antenna nets
       (t10)
     - 62.6% placed after repair (t7), 70.7% after the route (t9)
   * - :doc:`r24_release_run_a65dba5`
     - both
     - clean checkout of a65dba5 (flow d1fa6fa)
     - GDS, ``make signoff``: tile as run r16, top as run r22, bit for bit
     - as runs r16 and r22
     - as runs r16 and r22
     - as runs r16 and r22
     - 276
     - as runs r16 and r22
     - as runs r16 and r22
   * - :doc:`r25_top_eco_rounds`
     - top
     - t10's route (flow deb01d2) with the ECO rounds of commits 2dcc504 and 3a5c9e0
     - GDS, sign-off of the layout checks (trials e1, e2, e3)
     - -0.139 (sign-off, e1; e2 -0.299)
     - -0.139
     - met at every corner in both modes
     - 46 (t10)
     - 1 Metal5 short, 0 antenna nets (e1)
     - 71.1% after the ECO rounds
   * - :doc:`r26_top_tile_edges_and_routed_clock`
     - top
     - flow 8d72af5 and bc61a6c with the tile views of 0f8c58c (trial t12; t11 without the channel's
       keep-out)
     - t12: detailed route with its antenna round, sign-off of the layout checks before the ECO
       rounds; t11 stopped in its antenna round
     - -1.824 (sign-off, t12 routed, before the ECO rounds); -0.147 at global route
     - -41.68
     - -0.032 in shift (sign-off, t12 routed)
     - 0 (t12; t11 73)
     - 1 router marker, no short at sign-off, LVS clean, 74 antenna nets (t12)
     - 71.9% (t12 routed)
   * - :doc:`r27_top_clock_quantile_and_eco_route`
     - top, tile
     - top: t12's placement with the tree stage of 6937432 (trial c2), routed with flow 6937432;
       tile: from its sources with flow fb44030 (tile27), its ECO rounds again with flow 9ed8277
       (tileH)
     - top: detailed route with its antenna round, sign-off of the layout checks before the ECO
       rounds (c2r), first ECO round unfinished; tile: GDS, sign-off (SIGNOFF PASS, tile27 and
       tileH)
     - top -1.482 (sign-off, c2 routed, before the ECO rounds); -0.015 at global route; tile +0.007
     - top -47.38
     - top -0.141 in shift at the APB inputs (sign-off, c2 routed); tile +0.045
     - 0 (c2)
     - top 1 Metal5 short, 1 LVS short, 73 antenna nets (c2 routed); tile clean
     - top 73.1% (c2 routed); tile as run r16
   * - :doc:`r28_top_parasitic_estimates_and_slice_header`
     - top
     - RTL a2aa171 with the fitted estimates of 1a944c2 (t13; t13b with the platform's layer
       resistance), the flow of 157a23a (t14); c2's tree stage with the flow of 157a23a (c3)
     - global route and its repair (c3); t13 and t13b stopped in their repair, t14 in its tree
       stage
     - c3 -1.019 at global route after repair (-1.889 before; c2 -0.015 and -0.599 on the platform's figures)
     - c3 -16.24
     - c3 +0.026 (fast), +0.036 (slow)
     - c3 0; t13 32, t13b 9 (E2 8 congested places)
     - not routed
     - synthesized 411,803 um2 (a2aa171)
   * - :doc:`r29_top_routed_estimates_and_placement_density`
     - top
     - c3 (run r28) routed in detail with the flow of 157a23a; RTL a2aa171 placed with trial
       settings (p1 to p6; p6's became the head's)
     - c3: detailed route with its antenna round, sign-off of the layout checks as routed (c3r);
       p5, p6: global route
     - c3 -1.357 (sign-off, routed, before the ECO rounds); p6 -9.21 at global route before repair
     - c3 -19.33; p6 -1,395
     - c3 -0.008 (fast, func), -0.207 in shift (sign-off)
     - c3 0; p6 66, p5 490, p1 11,157, p2 28,065
     - c3 routing check clean, 55 antenna nets
     - c3 73.5% after repair (floorplan check)
   * - :doc:`r30_top_eco_rounds_on_c3_and_table_read_exceptions`
     - top
     - c3 (run r29) through the ECO rounds of 568c811 (c3e, c3f); p6's tree through the global route
       stage (p7, p7b); 360f8e9 placed with the table read multicycles (p9)
     - c3e: three ECO rounds and sign-off of the layout checks, DRC and LVS included; p7: setup
       repair at global route; p9: tree stage
     - c3e -3.180 (sign-off, after the ECO rounds); p7 -3.294 at global route after repair; p9
       -1.936 after the tree, -2.094 at global route after its setup repair
     - c3e -43.6; p7 -271.3; p9 -116.0
     - c3e met in func, -0.006 in shift (sign-off)
     - p7 66; p9 38
     - c3e routing check clean, DRC and LVS pass, no antenna net
     - c3e 74.1% after the ECO rounds (floorplan check)
   * - :doc:`r31_top_slice_loss_repairs_and_x1`
     - both
     - top RTL 453f93f (slice-loss repairs) through the head's flow with the tile's routed views
       (x1, eight threads) and with a west strip reserve over the whole strip (x2) or its north
       half (x3); the tile built again from its sources on a new machine (four threads)
     - x1: tree stage, stopped in legalization (38 cells in the west strip); x2: tree stage; x3:
       tree stage, global route stopped in its overflow iterations; tile: final and its sign-off (SIGNOFF PASS, setup +0.0067, hold +0.0468)
     - x1 -1.58 placed, before the tree; x2 -5.73 and x3 -3.14 after the tree's repair
     - x1 -59.0 placed
     - x1 -0.56 placed, before the tree; x2 +0.031, x3 +0.030 after the tree
     - x1 not routed
     - not run on x1
     - x1 417,873 um2 of cells synthesized
   * - :doc:`r32_top_south_band_overflow_and_strip_reserve`
     - top
     - x3's tree stage through one global route of ten rounds (four threads); the head's placement
       of 453f93f with the tile's final views (eight threads); x1's tree stage with legalization
       retries (four threads)
     - x3: global route; head: placement, stopped; x1: tree stage, stopped in legalization (9 cells)
     - x3 -8.20 at global route; head -4.36 placed
     - x3 -578.3 at global route
     - not read
     - x3 18,012 (ten rounds), in the south feed band
     - not run
     - not read
   * - :doc:`r33_top_stop_repairs_and_band_spread`
     - top
     - s6 (453f93f, one row in six of the west strip kept free) from its tree stage; top RTL 029bb86
       (stop repairs) with the same flow; trials of placement regions and of no strip reserve
       (eight threads)
     - s6: global route, its repair stopped; 029bb86: global route, stopped before its repair; x1n
       (no reserve): tree stage, stopped in legalization (31 cells)
     - s6 -1.412 after the tree, -13.336 at global route; 029bb86 -4.43 placed, -9.481 after the
       tree, -76.76 at global route
     - s6 -33.5 after the tree; 029bb86 -480.5 placed, -1,776.4 after the tree
     - s6 +0.010 slow, +0.019 fast after the tree; 029bb86 +0.042, +0.022 after the tree
     - s6 815; 029bb86 31,949 (forty rounds each)
     - not routed
     - 029bb86 428,982 um2 of cells synthesized
   * - :doc:`r34_top_shared_logic_and_header_registers`
     - top
     - RTL 689818a; the head's flow through the tree stage, and trials f1, L, S, S2 and S4 of
       placement (seven threads)
     - base: tree stage, stopped in legalization (130 cells); S4: tree stage, global route cut off
     - base -3.26 placed; S4 -2.25 placed, -4.482 after the tree
     - base -204.7 placed; S4 -24.2 placed, -377.5 after the tree
     - S4 +0.034 slow, +0.015 fast after the tree
     - not read
     - not routed
     - not read
   * - :doc:`r35_top_stop_queue_at_placement`
     - top
     - RTL 02d9eb6 with run r34's flow (pre), clones only across fences (T1), without the strip
       reserve (T3), and an uncommitted variant with clock-gated queue places (V1); four threads
     - placement: legalization failed in every trial (pre 55 cells at global placement; T1 43, T3
       14, V1 13 at the place stage)
     - T1 -3.28, T3 -4.33, V1 -4.46 after the placement repair
     - T1 -842.2, T3 -812.3, V1 -790.2 after the placement repair
     - not run
     - not run
     - not routed
     - 481,933 um2 synthesized (V1 473,562)
   * - :doc:`r36_top_gated_queue_placement_and_tree`
     - top
     - RTL 051293e and 2bb3f9f (queue places behind clock gates); flow of 786649c with a lower
       overflow target (a), and of 718a07f: one band row in six kept, no strip reserve (c, d, e,
       main); four threads
     - a: global placement diverged at 84.5% fill; c, d, e and main: placed legally; main: tree
       stage, stopped in legalization (974 cells, then 1,120)
     - c -3.67, d -4.88, e -7.70 placed (tile's placed views); main -6.14 placed
     - c -437.9, d -776.7, e -4,637.6; main -767.1 placed
     - main -0.52 placed, before the tree
     - not run
     - not routed
     - 474,833 um2 synthesized (2bb3f9f), 0.79 of the placement area
   * - :doc:`r37_top_area_budget_by_stage`
     - top
     - RTL 2bb3f9f, flow of 1863f01 (t0, c0) and copies of it: placement not timing-driven (t1),
       without kept resizing (t2), placer's buffers removed before repair (t3), cells spread before
       the tree's legalization (c1, c2), gate copies over 400 um (c3) or none (c4); tile's placed
       views; three and four threads
     - all placed legally; tree stage stopped in legalization: c0 479 cells, then 482; c3 297, then
       316; c4 680; c1, c2: spreading refused (GPL-0301)
     - t0 -3.67, t1 -15.19, t2 -4.88, t3 -4.61 placed
     - t0 -437.9, t1 -6,584.5, t2 -776.7, t3 -2,326.7 placed
     - t0 -0.49 placed, before the tree
     - not run
     - not routed
     - t0 684,951 um2 placed, 0.772 of the free area (576,181 um2, 0.649, synthesized with scan)
