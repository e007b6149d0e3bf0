Tile, routable placement
========================

The first tile placement overflowed the global router by 6,940. This round finds the cause and
gives a placement that routes globally with no overflow, with setup met at the slow corner and the
assignment loop met, both timed with parasitics from the global route.

Cause
-----

We routed the stages of the first flow one by one. Up to chain stitching the tile routes without
overflow in 2.92 m of wire. Repair then added 4,700 fanout buffers and 700 rebuffers into a
finished placement, and the wire grew to 3.82 m, most of it in Metal3:

.. code-block:: text

   stitched   Metal3  53.04%  overflow 0      Total wirelength: 2921450 um
   repaired   Metal3  66.01%  overflow 3614   Total wirelength: 3820658 um

Three things made that possible:

* The global placement ran neither its timing-driven nor its routability-driven mode. The option
  ``-skip_io`` turns both off without a message, so the buffers were never placed by the placer
  and the placer never saw congestion.
* Metal3 was the only horizontal signal layer. The router offers Metal2 and Metal4 for vertical
  wires but only Metal3 for horizontal ones, and the tile's wiring runs 1.14 m horizontally against
  0.82 m vertically (placement HPWL), because the core is 2.36 times as wide as it is tall.
* The compare array is the largest single user. Its nets crossed a vertical cut at x = 450 um
  953 times, against about 1,400 Metal3 tracks over the whole height. Each comparator was spread
  over about 260 um along the column key bits, and the fanout trees of the row and column keys ran
  the length of the array.

Timing at global route was far worse than the placement estimate: -9.85 ns against -0.08 ns,
through column key nets that the router took around the congestion.

Fix
---

* Metal1 is a signal layer of the tile (the specification allows Metal1 to Metal4), with half of
  its free capacity kept for pin access. The router finds about 21,000 free Metal1 tracks beside
  315,000 on Metal3. The platform's Metal1 capacitance is a placeholder of zero, so the tile takes
  Metal2's value for its parasitic estimates. On the old placement alone this halved the overflow
  (6,795 to 2,951).
* The tile's global placement runs with its ports, timing-driven and routability-driven, with the
  routability mode's density held to 0.75. The port registers are still fixed at their pins. The
  placer now inserts and spreads the fanout buffers itself, and repair afterwards adds few.
* After detailed placement the tile repairs setup four more times, each time with parasitics from a
  fresh global route and a margin of 0.3 ns, then legalizes. A single round with incremental
  routing read +0.24 ns and then -0.15 ns on the loop at the next fresh route. Three rounds left the
  loop 28 ps short, and a fourth closed it.

Fences for the compare array were tried and not kept. Each row in an upright strip (A, C), four
comparators in a cell (E) and one comparator in a cell (D) all packed the array's wiring more
tightly than the unfenced placer does. The router then detoured the column keys and the candidate
outputs (up to five times their length), and setup at global route was 0.7 to 4 ns worse than
without fences. The 256 single-comparator fences could not even be legalized (80 um mean
displacement).

Results
-------

Overflow is the global router's total, by layer. Timing is setup at the slow corner from global
route parasitics, ideal clock. Area is the cell area after repair over the core.

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - overflow (M1 / M2 / M3 / M4)
     - wire
     - WNS, TNS
     - loop slack
     - utilization
     - run time
   * - r01 as rebuilt
     - Metal2-4, placement with -skip_io
     - 6,795 (0 / 489 / 5,423 / 883)
     - 4.05 m
     - -9.85, -959
     - -0.59
     - 59%
     - 6.3 min
   * - r01 routed on Metal1-4
     - same placement
     - 2,951 (290 / 117 / 2,246 / 298)
     - 3.95 m
     - not timed
     - not timed
     - 59%
     -
   * - A
     - Metal1-4, timing and routability driven, 16 row strips
     - 0
     - 3.25 m
     - -1.82, -142
     - -0.63
     - 60%
     - 3.5 min
   * - B
     - as A without fences
     - 0
     - 3.48 m
     - -0.62, -107
     - -0.58
     - 59%
     - 3.4 min
   * - C
     - as A, strips 570 um tall at density 0.45
     - 0
     - 3.28 m
     - -1.29, -185
     - -0.73
     - 59%
     - 4.0 min
   * - E
     - as A, 64 fences of four comparators
     - 0
     - 3.39 m
     - -4.90, -320
     - -0.39
     - 59%
     - 4.0 min
   * - run 1
     - B and three repair rounds at global route
     - 14 (4 / 0 / 10 / 0)
     - 3.69 m
     - -0.27, -0.96
     - -0.028
     - 60%
     - 10.1 min
   * - run 2, final
     - B and four repair rounds at global route
     - 0 (0 / 0 / 0 / 0)
     - 3.47 m
     - +0.11, 0
     - +0.335
     - 59.3%
     - 8.7 to 9.8 min

Run 1 and run 2 differ in the record pins, which the top floorplan moved from the middle of the
west and east edges to their south ends between the two runs. A fourth round on run 1's database
also met (WNS 0.00, loop +0.33), so the settings hold for both pin placements. Run 2 repeated
exactly.

Final layer usage:

.. code-block:: text

   Metal1           21444         12789           59.64%             0 /  0 /  0
   Metal2          108514         83206           76.68%             0 /  0 /  0
   Metal3          314719        188764           59.98%             0 /  0 /  0
   Metal4          258456         71237           27.56%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3466454 um
   Startpoint: s2_term[151]_reg   Endpoint: s3_candidate[253]_reg   0.111 slack (MET)
   Startpoint: u_assigner.v_lane_used[2]_reg (loop)          0.335 slack (MET)

Not run: clock tree, detailed routing, hold, the fast corner. Metal1 wiring, Metal2 at 77% and
the deep fanout trees of the hit store's read selects (up to nine buffers deep) are left for
detailed routing to judge.

.. image:: ../doc/img/akaroa_tile_r03_placed.png

The top level shown in run r02 was not rebuilt on these settings in this run; its floorplan changes
(longer west row end, table SRAM order, record pins at the south ends of the tile edges) are in the
flow but their top placement was not judged here.
