Top, balanced tree and gathered fences
======================================

This run rebuilds the top from its RTL with the flow of commit adffeaa, on the
tile of the first ECO trial of run r09 (a complete new route after the ECO; its GDS and timing views
are the ones read here). The detailed route is bounded at its second iteration
(``ROUTE_ITERATIONS=1``). The aim was to see the effect of four changes at global route and after
the tree, not to close the top.

Causes
------

* The rtl sign-off check paired 129 registers wrongly. Yosys had recoded the three intakes' state
  machines (``mode_q``) and named a register after its next-state wire (``keeping_d_reg``).
* The tree builder's own padding of the register tree against the clock gates' tree left the free
  registers 1.9 ns after the gated ones (run r08), which hold repair at the tree could not see
  through and sign-off then read as -1.30 ns of hold.
* The global route overflowed in the west strip beside whichever expander the first, unfenced
  placement had sent across the die. The seeding step moved each fence member left outside its
  fence to a random place inside it, and the second placement never gathered them again: the ten
  registers of one V hit queue entry ended 348 um apart (median), the U ones 231 um. The bank
  feeders had no fence and some landed in the other row.
* Setup repair strung a chain of 43 buffers on one side path (run r08).

Fixes
-----

* The top is synthesised with ``-nofsm``, so its state registers keep the RTL's encoding.
* The chain of delay buffers in front of the register tree is taken out and the earlier tree padded
  at its root until the gated and the free registers meet on average (spec, Clock tree across the
  levels). SRAM clocks are hung by arrival rather than at a fixed tree level.
* Cells outside their fence are seeded at the mean place of their neighbours inside it, and each
  bank's feeders are fenced to their own feed band and half of the east strip.
* Global route keeps less of Metal2 to Metal4 for pin access (0.3, 0.4, 0.1).
* Chains of four or more repair buffers are removed after each setup repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r10
   * - global route overflow (Metal4)
     - 16,714 (13,401)
     - 5,706 (4,926)
   * - clock tree, slow, after the tree: mean insertion, skew
     - 4.00 ns, 1.23 ns
     - 4.27 ns, 1.43 ns (gated 4.18 ns, free 4.12 ns)
   * - hold buffers at the tree
     - 1,613
     - 1,625
   * - router markers after the bounded route
     - 31,969 (first iteration)
     - 14,581 (second iteration)
   * - setup at slow, flow extraction (nominal)
     - not timed with wires
     - -7.61 ns
   * - sign-off setup / hold at slow
     - -7.81 / -1.30 ns
     - -9.09 / -0.86 ns
   * - sign-off rtl check
     - 129 registers unmatched
     - passes; 2 of 20,358 points rest on random cycles (``request_address[12:13]``)

The skew after the tree is larger than in run r08 although the two trees now meet on average: the
spread is inside the clock gates' tree, whose branches the tree builder balances with its own delay
buffers. On the placement of run r08, trials of the other structures gave a spread of 2.5 ns (one
tree, gates at the leaves) and 1.5 ns (every gate padded to the later quarter of the gates).

Sign-off run
------------

``signoff run`` in full (8 jobs), with the tile views and GDS named above. 21 checks pass, among
them rtl, equiv, gatesim, structure, crossings, macros, grid, ir, power, bench, coverage and
mutants. The rtl check passes on its figures and fails only on its pending row, which was removed
after the run started:

.. code-block:: text

   FAIL  rtl          fail pending/*: nothing fails under the pending row akaroa_xs:rtl: remove the row
                      note: not a full proof: 2 of 20358 compare points rest on 20000 random cycles
   OPEN  slack        setup/func/slow_1p08V_125C: -9.0875 ns, u_sequencer.tile_active_q[0]_reg/Q to u_expander_u.writable_q_reg/D;
                      593 of 13183 endpoints miss; hold/func/slow_1p08V_125C: -0.85915 ns, 102 of 13132 endpoints
   OPEN  clocks       port_skew/func/slow/clk 0.6625 ns (at most 0.5); slew at typ 1702.5 ps (at most 150)
   OPEN  electrical   slew: 89 pins over at slow (worst 4.941 ns); capacitance: 87 pins over (worst 542.3 fF)
   OPEN  antenna      204 nets, worst ratio 663.19 (Metal4, no antenna round on a bounded route)
   OPEN  routing      cut shorts and spacing on Via2 and Via4, among 12 failing rule items
   OPEN  lvs          1006 shorts; the tile is not signed off
   OPEN  drc          M2.b 2428, M4.b 401, M5.b 125, M3.b 67, M4.e 47, M2.a 16, M5.e 10 (3,094 in all; run r08: 5,389)

The verdict is SIGNOFF FAIL (21 pass; the deck took 136 minutes of the run's 2 h 20 min).

The slack and electrical misses follow the bounded route's detours. The worst setup path
(``u_sequencer.tile_active_q[0]`` to ``u_expander_u.writable_q``) crosses the die. Hold at the slow
corner misses by 0.86 ns at 102 endpoints; the worst is a scan data pin
(``col_write_data[36]`` to ``g_bank[0].u_feeder.c_write_data[29]``).

.. figure:: ../doc/img/akaroa_xs_r10_routed.png

   The routed top: U expander blue, V expander orange, bank feeders green, record path red,
   sequencer purple, APB and control brown, clock buffers pink, hit intakes cyan, collection writer
   olive.

Not run here: the project's own checks (scan shift, floorplan, flat timing, clock arrival across
the levels) on this database, and a detailed route to the router's end.
