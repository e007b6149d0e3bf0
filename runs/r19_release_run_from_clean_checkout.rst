make signoff from a clean checkout
==================================

``make signoff THREADS=8`` on a clean checkout of commit c0fdc8c, in a folder of its own, started
alongside the other runs of this session: both levels from synthesis to GDS, the tile's sign-off run
beside the top's build, the top's sign-off run, the project's own checks with their fault runs and
the hand-off views. It took 2 h 58 min on a machine shared with the other runs, and ended with

.. code-block:: text

   SIGN-OFF STEPS FAILED: signoff-tile signoff-top check-floorplan-final flat-timing hierarchy-clocks

The build of both levels, the scan shift simulation, the four-state reset run, every fault run and
the hand-off views passed. The commit predates the record of run r16, the scan chain's end on its first
tree and the reset synchronizers' release from the south-east fence.

Tile
----

The clean checkout rebuilt the tile's routed and ECO databases bit for bit against run r16 (the same
MD5 of ``routed.odb`` and ``eco_routed.odb``), and its sign-off run gave the same figures: setup
+0.007 ns at slow with maximum RC, hold +0.045 ns at fast. It failed only its record check, because
this checkout still held the figures recorded from run r12 (power 41.0 against 42.8 mW, wire length
3.04 against 3.18 m); the record of run r16, committed since, holds these figures. The floorplan
check (0.667 after repair) and the scan shift simulation pass.

Top
---

.. list-table::
   :header-rows: 1

   * - figure
     - r18 (commit b159d73, 4 threads)
     - r19 (commit c0fdc8c, 8 threads)
   * - sign-off setup at slow
     - -1.57 ns, 187 endpoints
     - -2.95 ns, 92 endpoints
   * - sign-off hold, worst
     - -1.10 ns (shift)
     - -1.18 ns
   * - DRC errors
     - 2,317
     - 2,529
   * - floorplan check, utilization after repair
     - 0.698, passes
     - 0.705, fails
   * - flat timing at slow: setup, hold, tile crossings
     - -1.71, -0.81, -1.02 ns
     - -3.07, -0.75, -0.54 ns
   * - block skew at slow, tiles' offset at slow and fast
     - 1.80 ns, -0.06 and -0.10 ns
     - 2.24 ns, -0.08 and -0.11 ns

The top's sign-off run gave SIGNOFF FAIL with 20 checks passing; crossings failed on the scan chain's
end (fixed since), levels because the tile's run in this checkout failed its record, and record on
the top's moved figures. The scan shift simulation passes through all 20 chains of the routed
netlists and the four-state reset run passes on both levels; every fault run failed as it must.

The two top runs differ in commit and thread count, and OpenROAD's results follow its thread count,
so the figures of run r18 are not expected from this run. Both runs show the same open items.
