Tile, ECO on the routed database
================================

This run mends the three misses that sign-off found on the tile of run r07 (4 antenna nets, setup
-0.020 ns at one endpoint, two pins over 300 fF) with an ECO stage on its routed database, and
corrects the flow's timing reports, which had been made without wire parasitics.

Causes
------

* ``extract_parasitics`` fills the database's parasitic network but does not annotate the timer.
  The final stage's reports and the tile's timing views were therefore timed without wires: the
  flow's "+0.185 ns" of run r07 and "-0.345 ns" of run r08 were such figures, and the views gave the
  top a tile clock insertion without the tile's clock wiring. With the extraction written as SPEF
  and read back, the same r07 database reads -0.179 ns at the maximum RC (sign-off: -0.020 ns) and
  the two pins at 0.32 and 0.31 pF, as sign-off does.
* The extraction also leaves the wiring in a form that the detailed router reads wrongly. In a
  session that had extracted, the router's first pass over the unchanged tile met half a million
  violations, and on other nets it stopped with DRT-1010 (non-orthogonal wire), which was the stop
  of the ECO attempt of run r07. Without the extraction, the same pass met none.
* A complete new route after the ECO (every wire dropped, global route of every net) was clean, with
  no antenna net, but setup at the maximum RC fell to -0.86 ns: the timing of this tile rests on its
  route as much as on its cells.
* ``repair_design`` counts antenna diodes as loads, which sign-off does not, and buffered eleven nets
  with diodes. One of them, behind a ``buf_1``, carried 180 fF once routed, and a compare array path
  through it lost 1 ns (s3_candidate[105] at -0.975 ns).
* ``repair_design`` placed its buffers for the two overloaded register outputs along their long
  wires, so the wire up to the buffer stayed over the limit after routing.

Fixes
-----

* A procedure writes the extraction as SPEF and reads it back; the final stage and the timing views
  use it. The detailed routing stage extracts at the maximum capacitance after it has saved its
  database, for the ECO stage.
* The ECO stage (flow/eco.tcl, flow/eco_route.tcl) reads that extraction, buffers each driver over its
  capacitance limit beside the driver, repairs setup by sizing and pin swaps and hold by buffers,
  places only new and resized cells, drops the wiring of the nets that they touch, and routes them
  again in a session of its own, with up to three antenna rounds at a 10% margin.
* Detailed routing skips its antenna round when the route is bounded: at the top the diodes of a
  bounded route found no room (DPL-0036), and the figures mean little over shorts.

Results
-------

The ECO that stands (flow/eco.tcl and flow/eco_route.tcl as committed) buffered the two overloaded
register outputs beside their drivers, resized 4 cells, swapped pins on 7, added 10 hold buffers
and changed 37 cells in all. 125 nets were routed again.

.. code-block:: text

   Buffered the 2 loads of crossing_payload[29]_reg/Q
   Buffered the 2 loads of _35397_/Y
   0*  |  0 | 0 | 0 | 0 | 0 | +0.0% | -0.179 | ... | s3_candidate\[157\]_reg/D
   final | 0 | 4 | 0 | 0 | 7 | +0.0% |  0.045 | ... | s3_candidate\[137\]_reg/D
   37 cells changed; 125 nets to route again

.. list-table::
   :header-rows: 1

   * - figure
     - r07 routed
     - complete new route after the ECO (trial)
     - ECO, changed nets only
   * - router violations by iteration
     - 0 at the end
     - 22,058, 5,568, 5,073, 177, 11, 11, 0
     - 721, 67, 54, 0
   * - antenna nets (flow), diodes added
     - 4
     - 49 then 2 nets, 66 diodes, 0 left
     - 5 nets, 13 diodes, 0 left
   * - setup WNS at slow, maximum RC (flow extraction)
     - -0.179 ns
     - -0.861 ns
     - -0.372 ns
   * - setup WNS at slow, nominal (flow extraction)
     - not timed with wires
     - -0.488 ns
     - -0.008 ns
   * - pins over their capacitance limit at slow, maximum RC
     - 2
     - 2
     - 0

Two more trials are not in the table: an ECO that also routed the 293 nets with extended end points
again and kept ``repair_design`` (-0.975 ns at s3_candidate[105], through the buffered diode net),
and a second ECO round on this result, in which ``repair_timing`` crashed without a global route to
read (signal 11). The ECO stage runs one round.

Sign-off run
------------

``signoff run`` in full on the ECO database (6 jobs, out folder build/signoff/akaroa_tile_r09):
25 checks pass, among them drc, lvs, routing, ir, clocks and gatesim; skew 0.37 ns, hold +0.055 ns
at the fast corner. The verdict is SIGNOFF FAIL:

.. code-block:: text

   FAIL  antenna      fail pending/*: nothing fails under the pending row akaroa_tile:antenna: remove the row
   FAIL  electrical   fail pending/*: nothing fails under the pending row akaroa_tile:electrical: remove the row
   OPEN  slack        setup/func/slow_1p08V_125C: -0.2292 ns, s2_v_bank[0]_reg/Q to s3_candidate[5]_reg/D; 4 of 12288 endpoints miss

The run read the pending list as it stood before the two rows were removed; with
``--only antenna,electrical`` on the same database both checks pass.

Antenna and electrical now pass, and their pending rows are gone. Setup misses by 0.229 ns at 4 of
12,288 endpoints in the compare array, all from ``s2_v_bank`` or ``s2_term`` registers into
``s3_candidate``: the ECO repaired the endpoint that r07 missed, and the reroute of its changed nets
moved others. The repair's target of +0.05 ns in the flow's extraction was too small for a route
that moves by more than that.

Not run here: the scan shift simulation and the floorplan check on the ECO database.
