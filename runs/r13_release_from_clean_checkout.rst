Both levels from a clean checkout
=================================

``make signoff THREADS=8`` in a fresh clone of commit 1594113, with an empty build folder: both levels
from RTL to GDS, ``signoff run`` in full on the tile and then on the top, and the project's own checks
with their fault runs. The run took 2 h 33 min. The tile's sign-off run went alongside the top's
build. The top's detailed route is bounded at its second iteration (``TOP_ROUTE_ITERATIONS=1``, the
default while its global route overflows), and its ECO stage passes the routed database through.

The tile came out identical to run r09 (the ECO of that commit on the same route): every sign-off
figure matches, down to setup -0.2292 ns and hold +0.054872 ns. The top was built with the flow of
run r10 on this tile, so it repeats run r10 with the tile of run r09 in place of the trial tile.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tile sign-off
     - SIGNOFF OPEN: 27 pass, slack open (setup -0.229 ns at 4 endpoints, pending row)
   * - top sign-off
     - SIGNOFF FAIL: 21 pass; open routing, antenna, drc, lvs, slack, clocks, electrical, levels;
       record failed (setup, power and excepted endpoints differ from run r10's recorded figures)
   * - floorplan check on both final databases
     - failed: top utilization 0.749 of the free area after repair (0.56 to 0.70 allowed); tile passed
   * - scan shift simulation, 4 tile chains and 20 top chains, 3,094 cycles
     - passed
   * - four-state reset run, both levels
     - passed
   * - flat timing, both levels' netlists and extractions
     - failed: func slow setup -10.535 ns, hold -0.616 ns; tile crossings setup -0.485 to -1.039 ns;
       func fast hold -0.485 ns, crossings -0.082 ns; shift hold -4.878 ns slow, -2.272 ns fast
   * - clock arrival across the levels, func slow (fast)
     - failed: tiles 0.207 to 0.223 ns (0.057 to 0.063 ns) after the top's registers (limit 0.05),
       block skew 1.140 ns (0.703 ns, limit 0.6), SRAM offset 1.005 ns (limit 0.5), crossing skew
       0.772 ns (0.360 ns, limit 0.3)
   * - fault runs of the own checks (scan, reset, flat timing, clock arrival, floorplan)
     - each failed on its bad input, as it must

The top's global route overflowed by 3,694 (5,706 in run r10 on the trial tile's views).

Top sign-off figures:

.. code-block:: text

   OPEN  slack        setup/func/slow: -10.365 ns, u_expander_u.u_queue.write_row_q[3]_reg/Q to
                      g_row[5].g_lane[1].u_gate/GATE; 446 of 13182 endpoints miss
                      hold/func/slow: -0.5499 ns (20 endpoints); hold/shift/slow: -4.7731 ns (132)
   OPEN  clocks       port skew 0.584 ns func, 4.466 ns shift; clock pin slew 1024.7 ps at typ (107 pins)
   OPEN  electrical   slew: 97 pins over at slow (worst 3.896 ns); capacitance: 73 pins (worst 538 fF)
   OPEN  antenna      222 nets, worst ratio 647.76 (Metal4)
   OPEN  routing      12,386 shorts, 3,457 Metal2 spacing, among 11 failing items
   OPEN  lvs          1,041 shorts
   OPEN  drc          3,053 errors (M2.b 2,560, M4.b 346, M5.b 61, M3.b 52)
   OPEN  levels       the tile's run says OPEN

The kit's DRC deck took 22 minutes on this GDS, against 136 minutes in run r10 (8 jobs there, 4 here).

Build times at 8 threads, in seconds: tile synthesis to placement 540, tree 95, global route 224,
detailed route 1,929, ECO 645, final views 160; top synthesis to placement 871, tree 585, global route
263, bounded detailed route 976, final and GDS 49.
