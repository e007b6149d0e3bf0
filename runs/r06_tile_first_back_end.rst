Tile, first pass through the back end
=====================================

This run takes the tile of run r03 from its placement through the clock tree, global and detailed
routing. It is the first use of the back-end stages (cts, route_global, route_detail, final,
stream).

Clock tree
----------

The tree is built at the slow corner with leaf clusters of 8 and 200 um between root buffers, then
the constraints are read again with the tree's mean arrival, and setup and hold are repaired at
both corners with ``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup WNS (ns, placement parasitics)
     - +0.041
     - +0.393
   * - hold WNS (ns)
     - +0.037
     - +0.022
   * - insertion delay, min / mean / max (ns)
     - 1.580 / 1.746 / 1.890
     - 0.716 / 0.821 / 0.904
   * - skew over the 6,060 registers (ns)
     - 0.310
     - 0.189

The worst clock pin slew is 0.182 ns at the slow corner. No slew, capacitance or fanout limit is
broken.

Global route
------------

The global route has no overflow (Metal1 66%, Metal2 82%, Metal3 69%, Metal4 40% of what the
adjusted layers offer). Setup with global-route parasitics is -1.73 ns before repair and -1.92 ns
(TNS -3.3 ns) after it, on the clock gate enables of the record FIFO entries:

.. code-block:: text

   end_counts[18]_reg/CLK   1.845   (behind the header clock gate)
   _46962_/Y (sg13g2_nor2_1)   fanout 1, 0.266 pF, slew 3.385 ns, 2.629 ns
   u_record_fifo.g_entry[9].u_gate.u_cell/GATE   9.190   required 7.270   slack -1.919

The gate's own clock arrives at 0.99 ns, early in the tree, and the enable's last gate drives a
long wire unbuffered. Repair at global route did not mend that net, and 14 slew violations remain.

Detailed route
--------------

A first detailed route, with the router's default end, was stopped after three iterations at 9,154
violations, because they fell slowly (30,473, 9,805, 9,154). A second run from the same global
route, bounded at five iterations (``-droute_end_iter 4``) and with 8 threads, showed that the
fourth and fifth iterations, where the router changes its rip-up, bring the count down fast:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
   * - 0
     - 30,473
   * - 1
     - 9,805
   * - 2
     - 9,154
   * - 3
     - 2,245
   * - 4
     - 1,549

.. code-block:: text

   after iteration 4   Metal2  Metal3  Metal4
   Metal Spacing          676      96      16
   Short                  517     176      68
   wire: Metal1 0.050 m, Metal2 0.707 m, Metal3 1.557 m, Metal4 0.709 m
   drc_violations 1549, antenna_violations 74, unrouted_nets 0
   Design area 760156 um^2 66% utilization (with the tree, repairs and diodes)

The bounded run took 53 minutes. Most violations are on Metal2, where pin access and vertical
wiring meet in the densest areas (the compare array), and the detailed router used only 50 mm of
Metal1, of which the global route had counted half between the rails. The first run was stopped
too early: we judged convergence on the first three iterations.

Next: route to the router's own end (about 12 minutes an iteration at 8 threads), repair the
antennas on the routed database, and mend the record FIFO's gate enable before it; lower the
placement density inside the compare array (cell padding or a density map) rather than the core's
utilization, which the specification fixes at 54%, and count Metal1 at the capacity the detailed
router really uses.

The GDS and the sign-off run of this record come from the bounded route, with its 1,549
violations and 74 antenna violations, and no antenna repair.

.. figure:: ../doc/img/akaroa_tile_r06_routed.png

   The routed tile of the bounded run: hit store purple, record path red, assigner orange, lane
   banks green, clock buffers pink; grey cells carry no unit in their names after synthesis.

Timing of the routed tile
-------------------------

With parasitics extracted at nominal RC by the final stage (sign-off extracts its own corners),
the routed tile has setup +0.127 ns at the slow corner and +0.489 ns at the fast one, hold +0.095 ns
at slow and -0.008 ns at fast (TNS -0.037 ns), and no slew, capacitance or fanout violation. The
global route's -1.92 ns did not appear. The tree's insertion delay is 1.312 ns mean at slow
(skew 0.334 ns) and 0.571 ns at fast (skew 0.147 ns), with 0.062 ns worst clock pin slew.

Sign-off run
------------

``signoff run`` in full on the GDS and database of the bounded route (a copy of the tile's
configuration pointed at them, 8 jobs):

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl, crossings, placement, grid
   * - open, with figures in the pending list
     - routing (1,549 router violations; Metal spacing on Metal2 323, Metal3 36, Metal4 5 among
       the items), antenna (74 nets, worst ratio 548 against 200), lvs (94 shorts), structure (12
       unread inputs, ``feed_u_data[26]`` to ``[31]`` and 6 more), drc (237 spacing errors: M2.b
       207, M3.b 25, M4.b 5, in 26 minutes)
   * - could not run
     - parasitics, slack, clocks, electrical, corners, power, ir, sdc, exceptions, constrained

The verdict was SIGNOFF FAIL: besides the open items, the checks that could not run fail, and the
pending list of that moment still held rows for checks that passed (since removed). The timing,
power and drop checks all stopped in the SPEF reader (STA-1670 at line 39434), on
clock nets named ``clknet_0_u_record_output\.out_clk_split]18294``: the fanout split after the
tree appended a stray bracket to the net names. The flow's split has been corrected since, but
this database was built before it, so these checks have no figure from this run. The macros check
has nothing to judge in the tile and passes as such.

Second build
------------

A second build of the tile through ``make tile-final`` in its own folder, with the flow of commit
3401853 plus edits that are not committed (port buffer on ``scan_en`` before the tree, plain names
for split clock nets, a bounded route with one antenna round), gives these figures. Its sign-off
run read a copy of the final database in which the split clock nets were renamed by hand, so they
are not reproducible from the repository as it stands.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - router violations, two bounded routes of 7 iterations with one antenna round between
     - 1,373 (first route 30,535, 9,273, 8,565, 2,390, 1,401, 979, 735)
   * - sign-off setup, func, slow corner (max RC)
     - -0.528 ns, TNS -10.08 ns, 64 endpoints (``s2_term[2]_reg`` to ``s3_candidate[7]_reg``)
   * - setup with the flow's nominal extraction
     - +0.108 ns
   * - sign-off DRC
     - M2.a 6, M2.b 84, M3.b 15, M4.b 1
   * - LVS shorts, antenna nets
     - 45, 3
   * - static IR drop
     - 0.13%
   * - passing checks
     - 16, with power, ir, corners, parasitics and clocks among them

The gap between -0.528 and +0.108 ns is the extraction corner: sign-off times the slow corner with
maximum RC, and the flow repairs at nominal, so repair needs scaled RC or about 0.6 ns of margin.
The router's violations gather where cell density reaches about 90% (x 1000 to 1300 um, y 400 to
600 um, mostly the V lane banks and clock buffers, and the south-east corner with the hit store and
record output registers), which placement padding or a density screen there should relieve.
