Tile, routed clean
==================

This run rebuilds the tile from its RTL with the flow of the commit that adds this record: feed
words narrowed to 26 bits, two Metal4 corridors left to the top, repair at sign-off's maximum wire
capacitance, clock nets at the default rule, and a detailed route to the router's own end at 8
threads. An ECO stage on the routed database then mends what sign-off found.

Causes
------

* Run r06 stopped its detailed route after five iterations, at 1,549 violations. The router's
  later iterations (rip-up of stubborn areas) had not been reached.
* Sign-off read setup 0.64 ns worse than the flow (-0.528 against +0.108 ns). Its maximum corner
  raises the nominal extraction's capacitance by 12%, and the worst paths in the compare array are
  mostly wire (an ``xnor2_1`` driving 155 fF).
* The global router did not finish: 19 overflows were left, and with double-spaced clock nets it
  dropped the rule from one clock net at a time, with a full set of congestion rounds for each. It
  ran for more than half an hour before it was stopped.

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 1/10
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_record_fifo.g_entry\[0\].entry_clk
   [INFO GRT-0102] Start extra iteration 1/10
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_record_fifo.g_entry\[10\].entry_clk

Fixes
-----

* Parasitic estimates carry the factor of 1.12 on every layer's capacitance.
* The clock tree is built without a non-default rule, and the global route goes on to detailed
  routing with what ten congestion rounds leave (101 overflows after repair, most on Metal3).
* The detailed route runs to the router's end, with one antenna round.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r06 (bounded route)
     - r07
   * - router violations after iterations 0 to 7
     - 30,473, 9,805, 9,154, 2,245, 1,549 (stopped)
     - 23,244, 5,377, 5,236, 189, 50, 6, 6, 0
   * - detailed route time, 8 threads
     - 53 min
     - 33 min with the antenna round
   * - antenna nets after routing
     - 74
     - 4
   * - setup WNS at slow, nominal extraction (flow)
     - +0.127 ns
     - +0.185 ns
   * - hold WNS at fast, nominal extraction (flow)
     - -0.008 ns
     - -0.030 ns (TNS -0.917 ns)
   * - clock insertion mean, skew at slow (flow)
     - 1.312 ns, 0.334 ns
     - 1.186 ns, 0.299 ns
   * - utilization of the core
     - 66%
     - 67%

The two corridors cost the tile 9% of its Metal4 (235,461 against 258,456 tracks after adjustment);
the global route used 42% of what was left.

Sign-off on the routed database, before the ECO (``signoff run`` in full, 4 jobs, 29 minutes):
25 checks pass, among them drc, lvs, routing, ir, power, clocks, corners and gatesim. Three fail:

.. code-block:: text

   FAIL  antenna      4 nets break an antenna rule: end_counts[18] on Metal3 at _30461_/A (ratio 219.08, at most 200.00),
                      net16138 on Metal3 at place16068/A (ratio 207.85), net18433 on Metal2 at place18428/A (ratio 206.31) and 1 more
   FAIL  slack        setup/func/slow_1p08V_125C: -0.019762 ns, s2_term[93]_reg/Q to s3_candidate[157]_reg/D; 1 of 12288 endpoints
   FAIL  electrical   capacitance: crossing_payload[29]_reg/Q 317.1 fF, _35397_/Y 306.5 fF (at most 300)

.. figure:: ../doc/img/akaroa_tile_r07_routed.png

   The routed tile: row terms and pipeline registers blue, assigner orange, lane banks green, record
   path red, hit store purple, clock buffers pink. Grey cells carry no unit in their names, most of
   them the compare array.

An ECO round on the routed database was tried for these three (diodes, repair with a 15% load
margin and 0.3 ns setup margin, incremental global route and detailed route of the changed nets).
The setup repair found no move that it accepted, and the detailed router stopped before its first
iteration on two record output nets that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1656.96, 22.26) end=(1657.77, 23.52), layer Metal3 on net rec_out_data[0]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1627.2, 98.7) end=(1657.77, 99.12), layer Metal4 on net rec_out_data[45]

The stage is not part of the flow, and the three items stand in the pending list. Next: remove those
nets' wires along with the changed ones before the incremental route, and repair setup with
``repair_timing`` on sign-off's own parasitics, one corner at a time.

Not run here: the scan shift simulation and the floorplan check on this database, which
``make signoff`` runs after the top.
