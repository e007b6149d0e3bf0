Tile, ECO sized in place
========================

This run mends the tile's last setup miss (run r09: -0.229 ns at sign-off, 4 endpoints in the compare
array) with a reworked ECO stage on the route of run r07, in two rounds, at 8 threads
(``make tile-final THREADS=8`` with the routed database of run r07 kept).

Causes
------

The ECO of run r09 repaired the extraction to +0.045 ns, and the route of the changed nets took it
to -0.372 ns at the maximum RC. We compared the extracted capacitance of every net before and after
each trial round:

* A resized cell finds room in the compare array only up to 135 um away (the legalizer's largest
  move in every trial), and its nets grow with the move: 0.018 to 0.104 pF and 0.053 to 0.155 pF on
  two of them.
* A register counted as changed when a hold buffer took over its D pin, so all of its nets were
  routed again, its clock leaf net among them. That net came back at twice its capacitance
  (``g_v_bank[1].u_bank.g_lane[10].lane_clk``, 0.078 to 0.152 pF) and moved the capture clock of
  every register on it.
* A cell that was put back at its place kept the orientation that the legalizer had given it, and
  the router then stopped on an open pin (DRT-0206).
* On a database that an ECO had routed, ``repair_timing`` stopped with signal 11 in the global
  router's callbacks, and with a global route in the session its buffer moves stopped with RSZ-0074.

Fixes (flow/eco.tcl)
--------------------

* Repair sizes cells only, after a global route in the session.
* A resized cell that the legalizer moves more than 10 um goes back to its old size, place and
  orientation, and is kept out of the next of three repair passes.
* Cells on clock nets keep their size during setup repair.
* Of a cell that was only rewired, only the nets of its rewired pins are routed again.
* Two rounds, each from its own extraction at the maximum RC: the first repairs to a margin of
  0.3 ns, the second to 0.05 ns and mends what the first round's route moved.

Results
-------

.. list-table::
   :header-rows: 1

   * - trial, on the route of run r07
     - cells changed, nets routed again
     - setup at slow, maximum RC: repair's view, after the route
   * - r09: one round, margin 0.05 ns, every move
     - 37, 125
     - +0.045, -0.372 ns (sign-off -0.229 ns)
   * - one round, margin 0.3 ns, sizing
     - 111, 295
     - +0.126, -0.221 ns (sign-off -0.110 ns, 2 endpoints)
   * - a second such round on it
     - 38, 84
     - +0.121, -0.524 ns
   * - a second round, margin 0.05 ns, moves held to 10 um
     - 19, 50
     - -0.079, -0.492 ns (the clock leaf net above)
   * - the same with clock nets kept
     - 19, 44
     - -0.079, -0.152 ns (sign-off -0.052 ns, 1 endpoint)
   * - a second round with the neighbours of resized cells free to move
     - 141, 331
     - -1.511 ns after the route
   * - **committed flow, round 1** (three passes put back 20, 6 and 7 cells)
     - 139, 300
     - +0.004, -0.121 ns
   * - **committed flow, round 2**
     - 1, 2
     - +0.039, +0.039 ns

Both rounds routed with no violation and no antenna net.

Sign-off run
------------

``signoff run`` in full on this database (4 jobs), after the pending row of the slack check and
the recorded figures had been brought up to date from a first full run on the same database:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed, 1590 s
   PASS  lvs          8 of 8 items passed
   SIGNOFF PASS akaroa_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

Setup +0.147 ns at the slow corner with maximum RC (+0.374 typ, +0.497 fast), hold +0.055 ns at the
fast corner, clock skew 0.37 ns and mean insertion 1.73 ns at slow, port register skew 0.22 ns, IR
drop 0.18%, power 41.0 mW. The first full run on the database gave the same figures and failed only
on the stale pending row and recorded figures.

The scan shift simulation (4 chains over 3,094 cycles) and the floorplan check pass on this
database (``scripts/scan_shift.sh`` and ``scripts/check_floorplan.tcl``, the tile's part of
``make scan-sim-final`` and ``make check-floorplan-final``).

Not run here: a rebuild of this database from a clean checkout. Run r13 rebuilt the route of run r07
exactly at 8 threads, and both ECO rounds ran on that route through make.
