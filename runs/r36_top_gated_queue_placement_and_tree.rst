Top: the mended stop count, a gated queue, placement and the tree stage
=======================================================================

Run r35 left no legal placement of the top with the queue of stopped runs. This run places the RTL
freeze that follows the mend of the stop count after long runs, measures how full the placement
area is, and takes the first legal placement to the tree stage. Four threads throughout, each
trial in a build folder of its own. Trials a, c, d and e use the tile's placed views; the main run
uses the tile's final views, built from sources in the same session at eight threads.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - RTL
     - top cells
     - cell area
     - with scan flops
   * - 051293e (stop count mended)
     -
     - 482,609 um2
     - 577,902 um2
   * - 2bb3f9f (queue places behind clock gates)
     - 22,971
     - 474,833 um2
     - 570,125 um2

Trials
------

- a: 051293e with the flow of 786649c and a placement overflow target of 0.05 in place of 0.1.
  The placer reported the cells as 84.5% of the area that it may use (movable 601,613 um2 over
  6,278,677 um2 of core with 5,566,654 um2 fixed, keep-outs included), raised its target density
  to 0.85, grew the cells by 14.1% in its timing-driven passes, and stopped::

     [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid
     step length (Inf or NaN).

  So the cause of run r35's failures is the fill of the whole placement area, not the west strip
  alone: after the timing-driven growth the cells would take 0.96 of it.
- c: 2bb3f9f, with one feed band row in six kept for the tree stage (one in three before) and no
  reserve in the west strip. The cells fill 79.1%; placement legalized at every step. Setup -3.65
  ns after the repair stage (TNS -407.2 ns, 38 buffers, 171 cells sized up) and -3.67 ns placed
  (TNS -437.9 ns).
- d: c without the timing-driven placer's kept resizing (``-keep_resize_below_overflow``): growth
  13.4% against 13.8%, legal, but setup -4.88 ns placed (TNS -776.7 ns, 301 buffers and 510 cells
  sized up in the repair stage). Not taken further.
- e: c's flow with the RTL of 051293e (no clock gates on the queue): legal, setup -7.70 ns placed,
  TNS -4,637.6 ns. The gated queue is therefore kept (commit 2bb3f9f).

Main run
--------

2bb3f9f with the flow of 718a07f and the tile's final views, from synthesis.

- Global placement: 79.07% filled, timing-driven growth 14.15% (673,920 um2); legal.
- Repair stage: setup -5.90 ns (TNS -669.3 ns).
- Place stage: 358 buffers, 671 cells sized up; legal. Setup -6.14 ns (TNS -767.1 ns), hold -0.52
  ns before the tree. The worst endpoints are ``u_control.drop_hit_v_reg`` (-6.14 ns, the V
  expander's drop to the counters at the south-east corner) and the V expander's ``p5_count_q``
  and ``slot_count_q`` registers (-5.3 to -5.4 ns).
- Tree stage: the plan put 1,348 gates and stage buffers at 12 levels and copied clock gates over
  723 groups. Its legalization found no site for 974 cells on the first attempt and 1,120 on the
  second::

     Total Placement Failures:        974
     [ERROR DPL-0036] Detailed placement failed.
     Legalization attempt 2 failed (DPL-0036) with 0 cells held: releasing them and trying again

  Of the first 974, 259 were the U expander's registers, 104 the V expander's, about 200 the
  tree's own buffers, 190 the placement repair's buffers and 125 logic cells. The run was stopped
  in its third attempt, since the count grew.

.. figure:: ../doc/img/akaroa_xs_r36_placed.png

   The main run placed: registers by unit (blue the U expander, orange the V expander, green the
   sequencer, red the bank feeders, pink the hit intakes; logic cells grey), from
   scripts/layout_dump.tcl and scripts/layout_picture.py.

Diagnosis
---------

At 2bb3f9f the top's cells with scan flops fill 0.79 to 0.85 of the placement area, against the
requirements' 56% of the area free of macros and halos, and the timing-driven placement and its
repair add 14% more. The reserves that kept room for the tree (run r31) are what lets placement
legalize, and without them the tree has no room in the west. A flow setting cannot give both; the
top needs less cell area, most of it the two expanders' (63% of the top's cells), or more room than
the die's limit allows.

Not run or not checked
----------------------

- No global route, detailed route, ECO round or sign-off of 2bb3f9f.
- Trials a, c, d and e placed on the tile's placed views, not its final views.
- The cells that failed in the tree stage were counted by name, not located on a map.
