Top on the signed-off tile
==========================

This run rebuilds the top with the flow of commit 205d454 (``make top-final THREADS=8``) on the
views and GDS of the tile of run r12, which passes sign-off. Against run r13 it changes the tile
views and the SRAM clocks, which reach a tree buffer up to 600 um away for a lead of 450 ps before
the registers' mean (run r11). The detailed route is bounded at its second iteration.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - hold buffers at the tree
     - 1,609
     - 1,418
   * - setup at slow after the tree (placement parasitics)
     - -6.48 ns
     - -4.72 ns
   * - setup, hold slow, hold fast at global route
     - -4.57, -0.70, -0.59 ns
     - -4.16, -0.29, -0.33 ns
   * - global route overflow
     - 3,694
     - 4,728
   * - router markers, antenna nets after the bounded route
     - 14,361, 222
     - 14,800, 229
   * - setup, hold slow after the route (flow, maximum RC)
     - -10.54, -0.62 ns
     - -8.17, -0.48 ns
   * - sign-off setup, hold slow in func, hold slow in shift
     - -10.37, -0.55, -4.77 ns
     - -8.03, -0.43, -4.73 ns
   * - sign-off clocks: port register skew in func, clock pin slew at typ
     - 0.58 ns (fails), 1,025 ps on 107 pins
     - passes, 696 ps on 98 pins
   * - sign-off DRC errors, LVS shorts, antenna nets
     - 3,053, 1,041, 222
     - 3,305, 1,088, 229
   * - flat timing at slow in func: setup, hold, tile crossings setup
     - -10.54, -0.62, -1.04 ns
     - -8.17, -0.48, -1.02 ns

The SRAM clocks came out 2.94 to 4.34 ns at the tree against a target of 3.72 ns (run r13: 4.15 to
4.64 ns for 3.94 ns), and the hold buffers fell by 12%. The overflow rose, since the new clock
wires and buffers stand in the crowded west.

Sign-off run
------------

``signoff run`` in full (8 jobs). The levels check passes now that the tile's run passes, and the
port register skew in func passes. The verdict is SIGNOFF FAIL: 23 checks pass, record fails on the
figures recorded from run r13 (now brought up to date), and routing, antenna, drc, lvs, slack, clocks
and electrical stay open, most of them on the bounded route's shorts and detours:

.. code-block:: text

   OPEN  slack        setup/func/slow_1p08V_125C: -8.0305 ns, u_expander_v.u_hit_queue.read_pointer_q[1]_reg/Q
                      to g_bank[0].u_feeder.u_seg_v_port.write_data[16]_reg/D; 522 of 13183 endpoints miss
   OPEN  clocks       port_skew/shift/slow/clk 4.4294 ns (at most 1.2); slew at typ 696.41 ps (at most 150)
   OPEN  electrical   slew: 94 pins over at slow (worst 4.46 ns); capacitance: 107 pins over (worst 633.8 fF)
   OPEN  drc          3,305 errors (M2.b 2,742, M4.b 369, M3.b 80, M5.b 72)
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL akaroa_xs (not signed off): 23 passed; failed: record; open: routing, antenna, drc,
   lvs, slack, clocks, electrical

The project's own checks on this database: flat timing fails (func slow setup -8.171 ns, hold
-0.479 ns; func fast hold -0.380 ns and -0.105 ns across tile 3's boundary; shift hold -4.795 ns),
and the floorplan check fails on the top's utilization (0.748 of the free area after repair).
The scan shift simulation passes on all 20 chains. The clock arrival check fails: the tiles'
registers come 0.17 to 0.19 ns after the top's (limit 0.05), the block's registers spread over
1.25 ns (limit 0.6), and the SRAM clocks, which came 0.3 to 0.5 ns late in run r13, now come up to
1.22 ns early (limit 0.5): six SRAMs at 3.03 to 3.24 ns against a block mean of 4.25 ns at the slow
corner. The tree buffers within reach are the clock gates' leaves (2.9 to 3.0 ns) or the register
tree's leaves (4.2 ns and later), and the choice counted 0.5 ps a micrometre for the wire to the
SRAM, which the routed wire does not take. Crossings with an SRAM at one end are skewed by up to
1.40 ns (limit 0.5). The SRAM clocks need a tap near 3.8 ns: a buffer of the register tree's upper
levels within reach, or a delay after an early one.

.. figure:: ../doc/img/akaroa_xs_r14_routed.png

   The routed top: U expander blue, V expander orange, bank feeders green, record path red,
   sequencer purple, APB and control brown, clock buffers pink, hit intakes cyan, collection writer
   olive (scripts/layout_dump.tcl and scripts/layout_picture.py).
