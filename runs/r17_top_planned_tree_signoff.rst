Top on the planned tree, bounded route and sign-off
===================================================

Trial T3 of run r15 was taken on through a detailed route bounded at its second iteration, the
pass-through ECO stage and the GDS (``make top-final THREADS=4`` in its own build folder, the stages
up to global route kept), and ``signoff run`` in full (4 jobs) on it, with the tile of run r16. The
flow is that of commit c0fdc8c less the geometry words' fences.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r17
   * - router markers after two bounded iterations, antenna nets (flow)
     - 13,959, 229
     - 13,971, 219
   * - setup, hold slow, hold fast after the route (flow)
     - -8.17, -0.48, -0.38 ns (maximum RC)
     - -4.93, -0.41, -0.50 ns (nominal RC)
   * - sign-off setup at slow in func
     - -8.03 ns, 522 endpoints
     - -5.73 ns, 306 endpoints
   * - sign-off hold at slow in func, in shift, at fast
     - -0.43, -4.73, -0.38 ns
     - -0.47, -0.47, -0.41 ns
   * - port register skew at slow in func, in shift
     - passes, 4.43 ns
     - 1.10 ns, 1.24 ns
   * - clock pin slew at typ
     - 696 ps on 98 pins
     - 338 ps on 65 pins
   * - clock insertion mean, spread at slow (flow, routed)
     - 4.16, 1.07 ns (after the tree)
     - 3.36, 1.91 ns
   * - LVS shorts, routing spacing markers on Metal2
     - 1,088, 2,742
     - 1,044, 3,323
   * - utilization after repair (floorplan check)
     - 0.748
     - 0.708
   * - scan shift simulation, 20 chains
     - passes
     - passes

.. code-block:: text

   OPEN  slack        setup/func/slow_1p08V_125C: -5.7331 ns, u_expander_v.u_queue.read_row_q[0]_reg/Q
                      to u_expander_v.drain_first_slice_reg/D; 306 of 13502 endpoints miss
   OPEN  slack        recovery/func/slow_1p08V_125C: -0.56931 ns, u_resets.u_clk_reset_sync.stage2_reg/Q
                      to u_sequencer.poison_q[1]_reg/RESET_B; 131 of 1074 endpoints miss
   OPEN  clocks       port_skew/shift/slow_1p08V_125C/clk: 1.2374 ns (at most 1.2)
   FAIL  crossings    qualified/request_address[*]_reg: scan_out[3] takes request_address[*]_reg

Port register skew in shift fell from 4.43 to 1.24 ns: the pclk registers now take clk through the
test clock mux at the registers' mean, where run r14's tree had padded the mux's input by 4.9 ns.
The clock pins over the slew limit are fewer, and the worst is a leaf of the expanders.

.. figure:: ../doc/img/akaroa_xs_r17_routed.png

   Run r17 after the bounded route, coloured as in run r15.

Causes and fixes
----------------

* The last scan chain ended on ``request_address[9]_reg``, a pclk register that the APB crossing
  holds qualified, so sign-off's crossings check failed on ``scan_out[3]``. A chain now ends on a flop
  of its first clock tree, through a second lockup latch (commit 5988f1e; the scan shift
  simulation passes on the stitched top).
* The recovery miss comes from the clk reset synchronizer, which the south-east fence had seeded
  beside the APB units, so its reset tree crossed the die. The reset units are left to placement now.
* The setup misses lie in the expanders' queues, on nets that the bounded route took around its
  shorts, as in run r14, and at the merger, whose gated registers come 1.1 ns after the mean.
* The detailed route is still bounded: global route overflows by 1,996 (run r15).

Checks across the levels
------------------------

``make flat-timing`` on this run: setup -5.88 ns and hold -0.50 ns at slow in func, hold -0.44 ns at
fast; across the tile boundaries setup -0.69 ns at slow (run r14: -1.02 ns) and hold +0.15 ns at fast.
``make hierarchy-clocks``: the tiles' registers lie within 0.04 ns of the top's on average at slow
(run r14: 0.17 to 0.19 ns late), but 0.07 to 0.08 ns early at fast, since the tiles' branch is padded
at slow only (review G7). Block skew 2.05 ns at slow and 1.01 ns at fast (limit 0.6), SRAM clocks up to
0.84 ns from the mean at slow (limit 0.5), crossing skew 1.45 ns (limit 0.3).

The sign-off run also fails its record check: its figures moved from those recorded from run r14
(setup -5.73 against -8.03 ns, hold -0.47 against -4.73 ns, cell area 628,040 against 663,560 um2,
power 214.6 against 209.5 mW), and were not recorded from this run.

Not run
-------

The hand-off views and power on this run (the integration notes give run r14's).
