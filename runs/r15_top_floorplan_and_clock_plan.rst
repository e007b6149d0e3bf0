Top floorplan and planned clock tree
====================================

Run r14 left the top at -8.03 ns with 1,418 hold buffers. Reading its paths and its tree gave three
causes, and this run works on each of them up to global route. No detailed route was started: the
global route still overflows, and setup at global route is 2.2 ns short.

Causes
------

* Misplaced registers. Synthesis named the expanders' and the collection writer's write registers
  after bank A's feeder port, and placement seeds registers by name, so they stood up to 3.2 mm from
  their queues (RTL freeze, commits 0d4fffc to bb57f51). The writes into the far bank now pass a
  register beside it.
* The tree. The tree builder's trees were 14 levels deep, with 1.43 ns of padding at the register
  root, and spread the free registers over 1.07 ns before any repair:

  .. code-block:: text

     clkbuf_gate_pad19689/X ... clkbuf_gate_pad19676/X   14 x sg13g2_buf_16     0.54 to 1.87 ns
     clkbuf_regs_0_clk/X ... clkbuf_6_25_0_clk_regs/X    register tree           to 3.93 ns
     clkbuf_leaf_92_clk_regs/X                           8 loads                 4.46 ns

  It used 1,154 ``sg13g2_buf_16`` (70,700 um2 of clock cells in all), and ``-balance_levels`` changed
  nothing. With ``-no_insertion_delay`` the mean fell to 3.04 ns but the spread rose to 2.2 ns.
* Crowding. The west holds the expanders at 75 to 77% after global placement, and the tree, hold
  buffers and repair there made the legalizer move cells up to 637 um (run r14).

Changes
-------

* The outline is frozen, and the banks stand as far east as the tiles' feed pins allow: bank offset
  280 um (was 220), feed groups 100 um wide, rows 82 um further east. The tile was floorplanned,
  routed and signed off again (run r16).
* Placement seeds the control, APB and reset units at the south-east end beside the APB pins, and
  the map and geometry words in the band under their macros.
* The top plans its own tree (flow/clock_plan.tcl, specification section Clock tree across the
  levels): leaves of eight, a gate or a stage buffer above each leaf, halving levels with repeaters,
  gates wider than 200 um copied over their groups, and balancing by pads and lifts. The tree and the
  registers stay in place while repair and hold buffers are legalized.
* The scan chains take one clock tree at a time, with a lockup latch where they pass to the pclk
  registers, and the test clock mux's clk input hangs where the pclk tree's latency is made up.

Trials
------

Trials T1 to T3 ran the flow from synthesis to global route in build folders of their own at four
threads; V7 and V11 ran only the tree stage on an earlier placement. T1 and T2 used the new tile's
floorplan with the views of run r12, and T3 the tile of run r16 with its own views, each corner
written from its own RC.

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - V7 (r14 placement)
     - T2
     - V11 (T2 placement)
     - T3
   * - tree
     - tree builder
     - planned, first
     - planned, one-level lifts
     - planned, gates copied
     - planned, gates copied
   * - clock insertion mean, spread at slow (ns)
     - 4.16, 1.07
     - 3.52, 3.19
     - 3.51, 3.76
     - 3.31, 1.62
     - 3.44, 2.20
   * - clock cells, area
     - 2,033, 70,700 um2
     - not counted
     - 2,403, 39,960 um2
     - 2,638, 39,830 um2
     - 2,462, 38,060 um2
   * - hold buffers after the tree
     - 1,418
     - 252
     - 1,905
     - 636
     - 1,071
   * - setup, hold slow, hold fast after the tree (ns)
     - -4.72, -0.01, +0.02
     - -1.40, -1.82, -1.92
     - -2.36, -1.61, -1.43
     - -1.10, +0.02, +0.01
     - -1.51, -0.18, -0.28
   * - largest legalization move after the tree (um)
     - 637
     - 424
     - 469
     - 438
     - 433
   * - 50 um bins over 85% after hold repair
     - 223
     - not counted
     - 223
     - 194
     - 202
   * - global route overflow
     - 4,728
     - not run
     - 2,405
     - not run
     - 1,996
   * - setup at global route, slow (ns)
     - -4.16
     - not run
     - -2.61
     - not run
     - -2.23

The bins over 85% come from scripts/region_density.tcl on each tree stage's database. T3's
regions after global placement: the U and V expanders' 74.7% and 77.2%, the feed bands 55% and 57%,
the south-east end 63%, the map words' bands 51% and 53%; after the tree 82%, 87%, 63%, 67%, 70%.
The geometry words were not seeded in T3 (the fence found a standard cell in place of its macro,
fixed in the flow since).

Where the planned tree still misses
-----------------------------------

The late tail comes from gates whose registers spread over more than a millimetre (the sequencer's
header gate, 33 registers from x = 1,000 to 2,000 um; the collection writer's write gate across the
east half), which the copies answered in V11, and from lifts that overshoot, which leave elements
early by up to 0.7 ns. Where the tree is wide, hold repair gives up within its setup margin
(RSZ-0064), which leaves T3 at -0.18 ns slow and -0.28 ns fast. The SRAM clocks came 0.28 to 0.62 ns
ahead of the registers' mean in T3, against the planned 0.45 ns, and the tiles' registers within
0.01 ns of the top's on average at slow.

Placement and congestion
------------------------

At an overflow target of 5% global placement stalled at 6.4% and diverged (GPL-0305), since the west
is fuller than the 66% target, so it stays at 10%. A 300 um gap between the expanders' fences (T1)
packed the expanders into the row ends (126 bins over 85% after placement against 79 in r14), so the
gap is back at 150 um.

T3's overflow lies in the feed bands under the banks and the maps and in the channel between the tile
rows, not in the west strip, and mostly on Metal4 (1,730 of 1,996):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          200277         96270           48.07%             1 /  2 / 124
   Metal3          215118        138555           64.41%             1 /  1 / 35
   Metal4          368470        147654           40.07%             0 /  5 / 1730
   Metal5         1070429        273383           25.54%             3 /  1 / 107

The planned tree puts the halving buffers midway between their loads, and those between the two tile
rows move into the channel, where the tiles' control pins and the records need the tracks.

.. figure:: ../doc/img/akaroa_xs_r15_global_route.png

   T3 at global route: U expander blue, V expander orange, bank feeders green, record path red,
   sequencer purple, APB and control brown, clock cells pink, hit intakes cyan, collection writer
   olive (scripts/layout_dump.tcl, scripts/layout_picture.py).

.. figure:: ../doc/img/akaroa_xs_r15_congestion.png

   T3's global route cells with overflow, drawn ten times their size (scripts/congestion_picture.py).

Not run
-------

Detailed route, extraction and sign-off of the top on this flow; the tree's figures are from
placement parasitics. The tree and its balance ran at the slow corner only; the fast corner was
read but not balanced.
