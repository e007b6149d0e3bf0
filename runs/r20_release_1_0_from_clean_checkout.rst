Release 1.0: make signoff from a clean checkout of ab7614a
==========================================================

``make signoff THREADS=4`` on a clean checkout of commit ab7614a, in a folder of its own, on a
machine shared with the other runs of the session: both levels from synthesis to GDS, the tile's
sign-off run beside the top's build, the top's sign-off run, the project's own checks with their
fault runs and the hand-off views. It took 13,777 s (3 h 50 min) and ended with

.. code-block:: text

   SIGN-OFF STEPS FAILED: flat-timing hierarchy-clocks

Then ``make power`` and ``make handoff-check`` in the same checkout, and ``signoff run --release``
on both levels on its build, from a checkout of the same commit beside the specification's lock,
so that the lock check compares (the build folder's own runs found no lock beside it and gave N/A).

Both levels repeat
------------------

At 4 threads the clean checkout rebuilt the tile's routed and ECO databases and the top's global
route and routed databases bit for bit as runs r16 and r18 (the same MD5 of ``routed.odb``,
``eco_routed.odb`` and ``global_route.odb``), and the sign-off figures are theirs.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tile sign-off
     - SIGNOFF PASS, 28 passed; setup +0.007 ns at slow with maximum RC, hold +0.045 ns at fast,
       power 42.8 mW
   * - top sign-off
     - SIGNOFF OPEN (not signed off), 23 passed; open: routing, antenna, drc, lvs, slack, clocks,
       electrical, each a row of signoff/pending; setup -1.568 ns, hold -1.102 ns (shift)
   * - floorplan check, both levels
     - passes
   * - scan shift simulation through the routed netlists
     - passes, 4 chains of the tile and 20 of the top over 3,094 cycles
   * - four-state reset run
     - passes on both levels
   * - flat timing
     - fails: setup -1.707 ns and hold -0.811 ns at slow in func, hold -0.653 ns at fast, -1.247 ns
       in shift at slow; tile crossings -1.023 ns (tile 3)
   * - clock arrival across the levels
     - fails: block skew 1.798 ns at slow, 0.997 ns at fast; tiles 0.062 to 0.067 ns early at slow,
       0.097 to 0.100 ns at fast; SRAM offset 0.541 ns; crossing skew 1.352 ns
   * - fault runs (scan shift, reset, flat timing, clock arrival, floorplan)
     - each fails as it must
   * - hand-off views
     - written (``make handoff``)

The release run's own record of the figures is runs/signoff.csv as recorded by run r18, which these
equal.

Release bars, power and the views' check
----------------------------------------

.. code-block:: text

   SIGNOFF PASS akaroa_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL akaroa_xs (not signed off): 24 passed; failed: routing, antenna, drc, lvs, slack,
                clocks, electrical; not applicable: frozen, rebuilt, faults

Both ``signoff run --release`` runs compared the lock and passed it. ``make power`` gave 167.30 mW at
typ on the top bench's workload with every pin annotated: tiles 113.27 mW (27.45 to 29.10 each), the
top's own logic 54.03 mW, of which the SRAMs 8.97 mW, as on run r18. ``make handoff-check`` passed
(each Liberty view against the block within 0.002 ns on the port paths, the LEF against the GDS).
