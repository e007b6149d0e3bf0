Top on the committed flow
=========================

This run builds the top with the flow of commit b159d73 from synthesis to GDS (``make top-final
THREADS=4`` in a build folder of its own, on the tile of run r16), with its detailed route bounded
at its second iteration, and runs
``signoff run --record`` in full on it. Against trial T3 of run r15 it seeds the geometry words under
their macros, leaves the reset synchronizers to placement, ends every scan chain on its first clock
tree.

Tree and global route
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r15 (T3)
     - r18
   * - 50 um bins over 85% after placement, after hold repair
     - 79, 223
     - 123, 202
     - 98, 184
   * - largest legalization move after the tree
     - 637 um
     - 433 um
     - 352 um
   * - hold buffers after the tree
     - 1,418
     - 1,071
     - 620
   * - setup, hold slow, hold fast after the tree
     - -4.72, -0.01, +0.02 ns
     - -1.51, -0.18, -0.28 ns
     - -1.57, +0.01, -0.02 ns
   * - clock insertion mean, spread at slow after the tree
     - 4.16, 1.07 ns
     - 3.44, 2.20 ns
     - 3.36, 1.28 ns
   * - global route overflow (Metal4)
     - 4,728
     - 1,996 (1,730)
     - 1,488 (1,322)
   * - setup at global route, slow
     - -4.16 ns
     - -2.23 ns
     - -1.24 ns

The regions after placement and after the tree: the expanders 73.4% and 77.3%, then 81.1% and 85.5%;
the feed bands 52.6% and 59.1%, then 60.2% and 67.0%; the south-east end 69.6%, then 74.5%; the map
and geometry words' bands 48% to 63%, then 57% to 74% (scripts/region_density.tcl). The SRAM clocks
came 0.08 ns after to 0.50 ns ahead of the registers' mean of 3.36 ns at slow.

The overflow lies where it did in run r15, in the feed bands and the channel between the tile rows,
around the ends of the tiles' Metal4 corridors. North-south wires can cross a tile row only there,
and the planned tree adds its own: where its halving splits north from south, the buffer that joins
the halves stands in the channel and its two branches cross the rows.

.. figure:: ../doc/img/akaroa_xs_r18_congestion.png

   Run r18's global route cells with overflow, drawn ten times their size.

Route and sign-off
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r17
     - r18
   * - router markers after two bounded iterations, antenna nets (flow)
     - 13,971, 219
     - 13,396, 217
   * - setup, hold slow, hold fast after the route (flow, nominal RC)
     - -4.93, -0.41, -0.50 ns
     - -1.54, -0.68, -0.73 ns
   * - sign-off setup at slow in func
     - -5.73 ns, 306 endpoints
     - -1.57 ns, 187 endpoints
   * - sign-off hold at slow and fast in func, at slow in shift
     - -0.47, -0.41, -0.47 ns
     - -0.76, -0.62, -1.10 ns
   * - recovery at slow
     - -0.57 ns
     - met
   * - port register skew at slow in func, in shift
     - 1.10, 1.24 ns
     - 0.67, 1.28 ns
   * - clock pin slew at typ
     - 338 ps on 65 pins
     - 592 ps on 96 pins
   * - crossings
     - fails (scan chain end)
     - passes
   * - DRC errors, LVS shorts, antenna nets
     - 2,765, 1,044, 219
     - 2,317, 1,088, 217

.. code-block:: text

   OPEN  slack        setup/func/slow_1p08V_125C: -1.5679 ns, u_collection_writer.p4_hit_q_reg/Q to
                      u_collection_writer.hit_count_q[5]_reg/D; 187 of 13487 endpoints miss
   OPEN  slack        hold/shift/slow_1p08V_125C: -1.102 ns, apb_pwdata[7] to request_data[7]_reg/D
   OPEN  slack        hold/func/fast_1p32V_m40C: -0.62131 ns, u_expander_v.p5_charge_q[7]_reg/Q to
                      u_expander_v.mark_reached_value[5]_reg/SCD; 504 of 13480 endpoints miss

Setup is within 1.6 ns of closing, on paths that the bounded route took around its shorts. The hold
misses are of two kinds. Along the scan chains (SCD pins) they follow from the tree's spread, which
hold repair gave up within its setup margin. In shift mode the pclk registers now take clk at the
registers' mean, about 3.5 ns at slow in place of pclk's 1 ns, so the APB inputs' minimum delay
(0.1 ns) no longer covers their hold; the flow repairs hold in func only, where these inputs have
their own clock, and shift-mode hold at the ports is left to the next run.

``make flat-timing``: setup -1.71 ns and hold -0.81 ns at slow in func, hold -0.65 ns at fast and
-1.25 ns in shift at slow. The worst paths across the tile boundaries (-1.02 ns at slow) run from the
buffers' DOUT to the tiles' feed registers, the case of review G1, and the clock arrival check shows
why: routed, the SRAM clocks come 0.54 ns before to 0.51 ns after the registers' mean (``u_seg_u_b``
0.51 ns after), where the tap rule aimed at 0.45 ns before (review G3). ``make hierarchy-clocks``:
block skew 1.80 ns at slow and 1.00 ns at fast, crossing skew 1.35 ns, and the tiles' registers
0.06 ns early at slow and 0.10 ns at fast (review G7). The sign-off run recorded its figures
(``--record``, runs/signoff.csv); its only failure is the pending row of the crossings check, which
nothing fails any more.

The floorplan check passes on this run (utilization 0.698 of the free area after repair, 0.70
allowed; ``scripts/check_floorplan.tcl``), and the scan shift simulation passes through all 20
chains of the routed netlists.

.. figure:: ../doc/img/akaroa_xs_r18_routed.png

   Run r18 after the bounded route: U expander blue, V expander orange, bank feeders green, record
   path red, sequencer purple, APB and control brown, clock cells pink, hit intakes cyan, collection
   writer olive (scripts/layout_dump.tcl, scripts/layout_picture.py).
