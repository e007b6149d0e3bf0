Top, first pass through the back end
====================================

This run takes the top from its RTL to a GDS on the tile of run r07: placement, clock tree, global
route, a detailed route bounded at its first iteration, the final views and the GDS with the four
tiles merged. It is a first pass, run to see every stage and every sign-off check once, and it is
far from clean.

Trials before the run
---------------------

* Corridors. On the placed top of run r05, with the tile's abstract carved by hand to leave two
  60 um Metal4 columns open, global route overflow fell from 45,893 to 2,631 (Metal2 24, Metal3 84,
  Metal4 1,952, Metal5 571). The tile now leaves two 72 um corridors (run r07).
* Legalization after the tree failed three times (DPL-0036), always in the expanders' area, which
  the placer had packed solid at a density target of 0.72 (40 um bins at 95% to 104%). First the
  tree's 166 delay buffers, then 2,144 hold buffers found no site. Most of the hold repair was on the
  SRAM data inputs, whose clock came 1.4 ns after the registers that write them:

  .. code-block:: text

     g_bank[0].u_feeder.seg_v_write_data[5]_reg/CLK   3.774
     u_seg_v_a.u_macro/A_CLK   5.131   (leaf buffer, then a 0.74 ns wire buffer and the SRAM's own)
     library hold time   0.780    slack -1.772

  The SRAM clocks now come from the register tree's second level (spec, Clock tree across the
  levels), the placement density is 0.66, the fences are dropped before the tree, and legalization
  may move a cell up to 1000 by 600 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - 18,764 cells synthesized, 0.767 utilization of the free area after all repair
   * - clock tree (slow)
     - 5,732 sinks, insertion 3.45 / 4.00 / 4.68 ns (min / mean / max), skew 1.23 ns
   * - clock tree (fast)
     - insertion 1.66 / 2.00 / 2.42 ns, skew 0.77 ns
   * - global route overflow
     - 16,714 (Metal2 1,513, Metal3 381, Metal4 13,401, Metal5 1,419)
   * - setup at global route (slow)
     - -4.82 ns, TNS -353 ns
   * - detailed route, iteration 0 and the antenna round
     - 86,466 and 154,592 violations in the router's count, 31,969 markers in its report, 5 antenna nets
   * - final, nominal extraction (flow)
     - setup -0.345 ns slow (6 endpoints, all ``slice_vseg``), hold -0.974 ns slow and -0.487 ns fast

Setup repair at global route was stopped for this run: one round took 25 minutes from -5.8 to
-4.2 ns, and the next one left cells that could not be legalized. The six setup misses after
routing run through a chain of 45 ``buf_1`` cells that earlier setup repair strung on one net:

.. code-block:: text

   count_slot[1]_reg/Q   4.370
   rebuffer23392/X (sg13g2_buf_1) ... rebuffer23112/X (sg13g2_buf_1)   6.299 to 11.298
   slice_vseg[0]_reg/D   15.170   (after the tree, placement parasitics)

The hold misses follow from the tree's skew of 1.1 to 1.2 ns at the slow corner, between gated and
free branches and across the 3.6 mm die.

Two faults of the flow showed up in a first sign-off run and were mended in the flow; the GDS and
database of this record carry the mended form:

* The branch buffers and nets to the tiles' clock pins shared names (``clk_blocks_1``), and Yosys
  stopped on the netlist that sign-off writes. Detailed routing now renames such nets; the 15 nets
  of this database were renamed by the same code on the routed database.
* The DEF reader mirrored a tile about the origin of its abstract, so the south row landed one tile
  height below its place (LVS: "u_tile1 is not at ... in the GDS"). The stream step now moves each
  block to the location that the DEF gives.

Sign-off run
------------

``signoff run`` in full on this GDS and database (8 jobs, 23 minutes), with the tile of run r07 as
its hardened block: 19 checks pass, among them equiv, gatesim, bench, coverage, mutants, power, ir
(static drop within 1.5%), grid, macros, parasitics, corners, placement and the constraint checks.
The verdict is SIGNOFF FAIL:

.. code-block:: text

   FAIL  slack        setup/func/slow_1p08V_125C: -7.8109 ns, u_expander_v.u_queue.write_row_q[3]_reg/Q to
                      u_expander_v.u_queue.g_row[17].g_lane[1].u_gate.u_cell/GATE; 856 of 13196 endpoints miss
                      hold/func/slow_1p08V_125C: -1.3013 ns; hold/func/fast_1p32V_m40C: -0.50144 ns; hold/shift/slow: -4.3538 ns
   FAIL  clocks       port_skew/func/slow/clk 0.608 ns (at most 0.5); slew at typ 883.4 ps (at most 150)
   FAIL  electrical   slew: 217 pins over at slow (worst 5.452 ns); capacitance: 163 pins over (worst 628.3 fF)
   FAIL  drc          M2.b 3012, M4.b 1744, M5.b 417, M3.b 100, M4.e 54, M5.e 31 and 31 others
   FAIL  lvs          1002 shorts; 9 wires touch a macro's inner metal at its edge
   FAIL  routing      cut shorts and spacing on Via1 and Via4, among 15 failing rule items
   FAIL  antenna      5 nets, worst ratio 1466.64 (g_bank[0].u_feeder.start_slice[0], Metal3)
   FAIL  rtl          129 of 5939 registers' next states differ from the RTL; 3 registers of the netlist have no
                      partner: g_intake[0..2].u_intake.keeping_d_reg
   FAIL  levels       the tile's run says FAIL
   FAIL  structure    rec_tlast constant; 9 unread inputs (apb_paddr[1:0], apb_penable, hit_u/v_tdata[20:18])
   FAIL  crossings    1987 crossings with no entry

Structure and crossings were configuration: the interface specification makes those inputs unread
and ``rec_tlast`` high on every beat, and the crossings are the APB handshake, its held words and the
resets. With those entries the two checks pass (``--only structure,crossings``, 7 of 7 and 8 of 8).
The rtl check starts from registers that synthesis named after the next-state wire
(``keeping_q`` came out as ``keeping_d_reg``), so the two designs' registers are not all paired;
whether any real difference remains is not known yet. The first sign-off run of this database, before
the two flow faults below were mended, could not build the netlist at all.

The project's own checks on these databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation, routed netlists
     - pass: tile 4 chains of 1,515 flops, top 20 chains, no asynchronous reset fell (4,430 reset
       nets watched)
   * - four-state reset run (RTL)
     - pass at both levels
   * - floorplan check, final databases
     - tile pass; top fails on utilization 0.767 of the free area after repair (0.56 to 0.70)
   * - flat timing (both netlists, sign-off's parasitics)
     - fail: setup -7.97 ns and hold -1.37 ns at slow, tile crossings -2.73 ns setup and -0.14 ns
       hold
   * - clock arrival across the levels
     - fail: tile registers 0.41 to 0.43 ns after the top's (limit 0.05), block skew 1.67 ns
       (limit 0.6), SRAM clocks 1.50 ns off the mean (limit 0.5)
   * - fault runs of the scan, reset, floorplan, flat timing and clock arrival checks
     - each fails on its bad input, as it must

.. figure:: ../doc/img/akaroa_xs_r08_routed.png

   The routed top: U expander blue, V expander orange, bank feeders green, record path red,
   sequencer purple, APB and control brown, clock buffers pink, collection writer grey-green.

Next: remove the buffer chains after each setup repair, build the top's tree with the gated
branches balanced (or the expanders' queue gates cloned into fewer branches), repair hold with the
tree's real skew, and route to the router's end once global route overflow is near zero.
