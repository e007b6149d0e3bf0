Top: the queue of stopped runs at placement
===========================================

The RTL freeze 02d9eb6 holds up to eight stopped runs in the sequencer, which more than doubles the
sequencer's area. This run places it with the flow of run r34 and finds that the west of the die
no longer has room for it. All trials use the tile's final views and four threads, each in a build
folder of its own, except ``pre``, which used the tile's placed views.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - RTL
     - top cells
     - top cell area
     - sequencer alone (typ Liberty, before scan)
   * - 029bb86 (run r33)
     - 20,174
     - 428,982 um2
     -
   * - 689818a
     -
     -
     - 2,504 cells, 36,274 um2, 314 registers
   * - 02d9eb6
     - 23,830
     - 481,933 um2
     - 5,830 cells, 89,318 um2, 822 registers

Each of the queue's eight places holds 68 bits (four slice limits, the reserved slots, the poison
marks and their lap bits), and every register has a load enable.

Trials
------

- pre: the flow of run r34. Global placement cloned 3,523 cells shared between units (1,378 on
  689818a), and its legalization found no site for 55 cells, all of the U expander, at the
  north-west.
- T1: logic is cloned only where its loads lie in two or more fences, so that the sequencer's and
  other unfenced units' logic is not copied into the west strip. 955 cells were cloned, and the
  placement area before timing-driven padding fell from 628,169 to 601,986 um2. Global placement
  legalized, but after the placement repair (202 buffers, 645 cells sized up; setup -3.28 ns,
  TNS -842.2 ns) the detailed placement found no site for 43 cells, 37 of them the U expander's.
- T3: T1 without the strip reserve. After the repair (setup -4.33 ns, TNS -812.3 ns) the detailed
  placement found no site for 14 cells, at the south-east corner (``u_control``, ``u_apb`` and the
  APB request registers) and in the V expander.
- T1 and T3 with the legalizer's reach widened from 1,000 to 2,000 um: both legalized, but the
  wire grew by 40% and 25% at the first legalization and T3's by 35% more after its repair. T3
  placed at -44.88 ns (TNS -8,059.7 ns). Both were stopped.

Cell density over the area free of macros after T1's repair, by 200 um box (north row first; the
first and last columns are the west and east strips, the first and last rows the feed bands, the
fifth row the channel between the tile rows)::

   1611 0.88 0.96 0.96 0.88 0.31 0.22 0.48 0.50 0.39 0.56 0.40 0.50 0.27 0.21 0.45 0.35 0.76 0.93
   1411 0.81    .    .    .    .    .    .    .    . 0.13    .    .    .    .    .    .    . 0.87
   1211 0.85    .    .    .    .    .    .    .    . 0.04    .    .    .    .    .    .    . 0.83
   1011 0.91    .    .    .    .    .    .    .    . 0.12    .    .    .    .    .    .    . 0.83
    811 0.85 0.05 0.00 0.00 0.04 0.00 0.00 0.00 0.01 0.06 0.09 0.00 0.00 0.00 0.00 0.01 0.02 0.63
    611 0.87    .    .    .    .    .    .    .    . 0.09    .    .    .    .    .    .    . 0.85
    411 0.88    .    .    .    .    .    .    .    . 0.07    .    .    .    .    .    .    . 0.85
    211 0.87    .    .    .    .    .    .    .    . 0.09    .    .    .    .    .    .    . 0.85
     11 0.90 0.95 0.96 0.86 0.26 0.22 0.40 0.45 0.33 0.53 0.34 0.50 0.22 0.18 0.45 0.31 0.77 0.93

The west strip and both west row ends stand at 0.81 to 0.96, and the sequencer's registers at x 30
to 167 um over y 353 to 1,257 um (10th to 90th percentile) share the strip with the expanders'
slot counts and the hit intakes. The only room left lies in the feed bands east of the channel maps
and in the channels, where the r33 and r34 runs found the routes already short.

V1: the queue's places behind clock gates
-----------------------------------------

An RTL variant, not committed, loads each queue place through a clock gate of its own
(``akaroa_clock_gate`` with ``scan_en`` as its test enable, as in the segment queues) in place of
an enable on each of its 68 registers, and drops their reset, since a place is read only once its
valid bit is set. The sequencer alone maps to 80,504 um2 (89,318 um2 at 02d9eb6), and the top
synthesizes to 22,795 cells (473,562 um2). On that variant all 17 top cases pass, and the sign-off
command's function items (lock, design, bench, mutants, coverage) pass, with 29 of 30 mutants
caught by the design's own bench.

With T1's flow, global placement cloned 803 cells and legalized (placement area 588,717 um2 before
padding). The repair left setup -4.46 ns (TNS -790.2 ns, 193 buffers, 378 cells sized up), the
first legalization of the place stage moved the wire by 16%, and the second, after the stage's own
repair, found no site for 13 cells (V expander queue entries, APB and table registers and logic).

Not run or not checked
----------------------

- No placement of 02d9eb6 or of the variant legalized within the flow's reach, and none was taken
  through the tree stage or routed.
- The share of the cloned cells that belonged to each unit was not counted.
- The trials ran at four threads, and the flow's results depend on the thread count.
