Top: the cell area of 2bb3f9f stage by stage, and the tree stage again
======================================================================

Run r36 left the top of the RTL freeze 2bb3f9f without a tree: its tree stage found no site for 974
cells. This run measures where the cell area comes from at each stage up to the tree, tries changes
of the placement and of the tree stage that could give the tree room, and takes the head's placement
through the tree stage again. Every trial runs the stage scripts of commit 1863f01 (or a copy with
the change named) in a build folder of its own, on the tile's placed views, written from a tile
built in the same session from commit 1863f01 at eight threads. Trials t0 and t2 used four threads,
the others three.

Area by stage
-------------

Standard-cell area, taps and fillers left out, against the 887,392 um2 of the core that is free of
macros and halos (floorplan report). Trial t0 is the flow of commit 1863f01.

.. list-table::
   :header-rows: 1

   * - stage (t0)
     - cell area
     - of the free area
     - of which
   * - synthesis, with scan flops and ties (floorplan report)
     - 576,181 um2
     - 0.649
     - 474,843 um2 before scan; 6,565 flops
   * - global placement
     - 657,114 um2
     - 0.741
     - 7,366 buffers of the timing-driven placer (79,458 um2); registers 426,760 um2
   * - placement repair
     - 681,313 um2
     - 0.768
     - 801 wire buffers, 149 input and 122 output buffers
   * - placed
     - 684,951 um2
     - 0.772
     - setup -3.67 ns (TNS -437.9 ns), hold -0.49 ns
   * - tree stage, before its first legalization
     - 710,071 um2 movable, 4,844 clock cells held (trial c1)
     - 
     - the placer's own count: 124% of the room it sees (GPL-0301)

By unit after placement (scripts/region_density.tcl on t0): U expander 176,383 um2, V expander
203,608 um2, sequencer 115,810 um2, bank feeders 75,898 um2, collection writer 26,419 um2, hit
intakes 36,013 um2, control and APB 20,914 um2, merger 9,870 um2, the rest 20,032 um2. The
expanders' regions hold 0.906 (north) and 0.876 (south) of their row area, and 277 of the 616
bins of 50 um hold more than 85%.

Trials
------

- t0: the flow of 1863f01. Global placement 79.07% filled (590,380 um2 movable), as in run r36.
  Placed legally at setup -3.67 ns, as run r36's trial c.
- t1: placement not timing-driven, density target 0.82. Global placement kept no buffers
  (576,457 um2), but the repair stage then found 944 slew and 586 fanout violations and inserted
  5,127 buffers (setup -3.02 ns, TNS -1,412.8 ns), and after the place stage's legalization setup
  was -15.19 ns (TNS -6,584.5 ns), 672,101 um2 placed.
- t2: timing-driven without the kept resizing, as run r36's trial d. The placer still kept 6,940
  buffers (75,289 um2); placed 687,560 um2, setup -4.88 ns (TNS -776.7 ns).
- t3: t0's stitched database with the placer's 7,366 buffers removed before the repair stage
  (``RSZ-0026 Removed 7366 buffers``). Repair found 1,013 slew and 586 fanout violations and
  inserted 5,531 buffers in 1,582 nets; 662,365 um2 after repair, setup -4.61 ns placed (TNS
  -2,326.7 ns).

So the placer's buffers are not surplus: with Liberty's fanout limit of 8 and the wire lengths of
this floorplan, any placement needs about 5,000 to 7,000 buffers, and the placed area stays at
0.75 to 0.77 of the free area.

Tree stage
----------

- c0: the tree stage of 1863f01 on t0's placement. The clock plan copied 602 clock gates over
  groups wider than 200 um and put 1,246 gates and stage buffers under 11 levels. Its first
  legalization found no site for 479 cells and its second for 482::

     Total Placement Failures:        479
     [ERROR DPL-0036] Detailed placement failed.
     Legalization attempt 1 failed (DPL-0036) with 0 cells held: releasing them and trying again

  Of the first 479: 218 U expander cells (queue and hit queue entry registers, its write
  register), 69 top-level registers (table addresses and words, feed lanes), 59 V expander cells,
  49 logic cells, 29 repair buffers, 24 tree buffers and 31 others. The run was stopped in its
  third attempt.
- c1: c0 with the cells spread by an incremental global placement (density 0.9, the clock cells
  held) before the first legalization. The placer refused::

     [INFO GPL-0018] Movable instances area:     710070.691 um^2
     [INFO GPL-0019] Utilization:                   124.000 %
     [ERROR GPL-0301] Utilization 124.000 % exceeds 100%.

  The placer counts the soft keep-outs of the tile channels, which legalization may use, as taken.
- c2: c1 with clock gates copied only over groups wider than 400 um: 370 copies in place of 602 and
  1,014 gates and stage buffers in place of 1,246; the spreading then stopped the same way (118.3%).

- c3: c0 with clock gates copied only over groups wider than 400 um (370 copies, 1,014 gates and
  stage buffers). No site for 297 cells at the first attempt (192 of them the U expander's, 39
  the V expander's) and 316 at the second; stopped.
- c4: c0 with no gate copies (644 gates and stage buffers). No site for 680 cells at the first
  attempt (272 logic cells, 148 of the U expander, 59 tree buffers, 58 top-level registers);
  stopped.

Diagnosis
---------

The tree stage fails where it failed in run r36, in the north-west beside the U expander, and the
count does not fall between attempts; fewer gate copies lower it (297 against 479) but no variant
reaches zero. The area is not a matter of settings: the registers alone take 0.48 of the free area,
the buffers that the fanout limit and the wire lengths need take another 0.06 to 0.09, and the two
expanders and the sequencer hold 72% of the placed area. The top needs less cell area than its RTL
freeze 2bb3f9f synthesizes to before a tree can be built in the outline of the specification; no
flow change of this run or of runs r35 and r36 gives it room.

Not run or not checked
----------------------

- On the tile's final views (rebuilt in the same session), ``make top-place THREADS=8`` of commit
  22e39b7 placed the top at setup -6.14 ns (TNS -767.13 ns), hold -0.52 ns, run r36's main figures;
  its tree stage was not run. No global route, detailed route, ECO round or sign-off of 2bb3f9f.
- The tree stage's cells were counted by name, not located on a map; no picture of this run.
- The trials ran at three and four threads, and the flow's results depend on the thread count.
