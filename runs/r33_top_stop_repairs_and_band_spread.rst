Top: stop repairs, and the expanders spread along the feed bands
================================================================

This run takes trial s6 (one row in six of the west strip's north half kept free until the tree
stage, commit f777a6b, RTL freeze 453f93f) from its tree stage through global route, and then lays
out the RTL of the stop repairs (commit 029bb86) with the same flow as far as its global route, and
without the strip reserve as far as its tree stage (trial x1n). All use eight threads and the
tile's final views.

s6 on the old RTL
-----------------

The tree stage passed with every legalization at its first attempt: setup -1.412 ns (TNS -33.5 ns),
hold +0.010 ns at slow and +0.019 ns at fast, 25 pins over the slew limit. The global route with
forty congestion rounds took 53 minutes:

::

   Metal3           372003        197663           53.13%             3 /  0 / 37
   Metal4           429617        151368           35.23%             0 /  3 / 649
   Metal5          1069491        302232           28.26%             4 /  1 / 116
   Total          2124761        774732           36.46%            10 /  5 / 815
   Total wirelength: 6623013 um

The overflow sits in the south feed band from x 850 to 2,470 um, among the nets of the V hit queue
entries, where 328 of its 595 cells had been placed east of x 900 um. Setup before the repair was
-13.336 ns (TNS -1,620.8 ns), set by one net: ``_23742_`` (``sg13g2_nor2_1``) drives 1.04 pF to the
enable of ``u_merger.u_out_gate`` with a 13.3 ns edge. Hold was -1.140 ns at fast, and 528 pins
were over the slew limit and 223 over the capacitance limit, which the stage's repair treats first.
The repair was stopped when the RTL changed, so its result is not known.

Stop repairs placed with the same flow
--------------------------------------

The RTL of 029bb86 synthesizes to 20,174 cells (428,982 um2), against 19,299 (417,873 um2) at
453f93f. The tree stage first stopped in the clock plan (``RSZ-0086``, a negative distance): the
middle point of two pclk tree inputs lay inside the south SRAM row's keep-out, and the nearest
keep-out edge was below the core. The plan now takes only edges inside the core (commit 4e16aea).

.. list-table::
   :header-rows: 1

   * - stage
     - s6, 453f93f
     - 029bb86
   * - placed: setup, TNS
     - -0.72 ns, -3.05 ns
     - -4.43 ns, -480.5 ns
   * - tree stage: setup, TNS
     - -1.412 ns, -33.5 ns
     - -9.481 ns, -1,776.4 ns
   * - tree stage: design-rule repair at its start
     - not read
     - 1,162 buffers in 59 nets
   * - tree stage: HPWL at the first legalization and the last
     - 4.38 m at the last (the first not read)
     - 3.91 to 5.09 m
   * - global route, forty rounds: overflow
     - 815
     - 31,949 (Metal4 19,134, Metal5 6,921)
   * - global route: wire, setup before repair
     - 6.62 m, -13.336 ns
     - 10.36 m, -76.76 ns

The V hit queue stayed at its row end this time (x 460, 607 and 749 um at the 10th, 50th and 90th
percentile). The other registers of the expanders did not:

.. list-table::
   :header-rows: 1

   * - registers, x at the 10th / 50th / 90th percentile
     - s6, 453f93f
     - 029bb86
   * - ``u_expander_u`` (1,483)
     - 77 / 382 / 762 um
     - 93 / 441 / 1,557 um
   * - ``u_expander_v`` (1,483)
     - 45 / 187 / 602 um
     - 38 / 156 / 1,880 um

A tenth of each expander's registers went east along its feed band, and the global route
overflowed in the south-west quarter of the die (x 0 to 1,500 um, y 0 to 600 um, 17,000 of the
overflows by 500 x 300 um cell), most of it over the south tiles, where only the tiles' Metal4
corridors and Metal5 carry the top's wires.

.. figure:: ../doc/img/akaroa_xs_r33_congestion.png

   The global route cells with overflow on 029bb86 after the tree stage, drawn ten times their size
   (scripts/congestion_picture.py, 15,098 cells). The worst paths after the tree run through chains of weak cells
with 1 to 2 ns edges (``u_expander_v.u_queue.read_lane_q[1]`` to ``read_row_q[4]``, -9.48 ns). The
run was stopped after the global route, before its repair.

A trial flow outside the repository gave the V hit queue a region of its own in the final global
placement (four threads). The placer reported only its top-level region: it takes a region only
through a group (``dbGroup``), which the trial did not create, so the placement matched the plain
one (x 458, 604 and 752 um) and shows nothing about regions.

A second trial put each expander with its hit intake in a group with a region made of its fence's
boxes (the west strip, the row end and the band under its map). The placer then took both regions,
but over their bounding boxes, which hold most of the west tiles: 1.13 mm2 with 5.56 mm2 of fixed
area reported, four bins each, and a utilization of -4%. After 4,950 iterations their overflow was
still 0.66 and 0.67 with the density penalty at 1e24, and the trial was stopped. The placer's regions
cannot stand beside the tiles in this form, as the placement script's own note on fences says.

No strip reserve on 029bb86
---------------------------

Trial x1n places 029bb86 with the flow of 4e16aea but no strip reserve, as x1 did for 453f93f,
from the same floorplan and power grid (eight threads). It placed with setup -4.41 ns (TNS -368.4
ns), and the expanders spread as with the reserve: ``u_expander_v`` at x 36, 150 and 1,636 um and
``u_expander_u`` at x 75, 398 and 1,288 um (10th, 50th and 90th percentile). The reserve is
therefore not what moves them. Among the V expander's registers east of x 1,000 um, the placement of
453f93f had none of its 56 slot count registers (``slot_count_q``), while both placements of 029bb86
have all 56 there, beside 22 of ``word_q`` and 12 of ``slot_fifo_q`` in both. The slot counts gained
a clear input from the sequencer at the stop (``count_flush``) in 029bb86. Whether that input or the
timing-driven placement of the header paths through them pulls them east was not separated.

x1n's tree stage then failed as x1's had: the legalization after the hold repair (463 hold buffers)
left 30 cells without a site with the registers held, and 31 at each of the three attempts with
them released, 23 of the 31 in the V expander's segment queue
(``u_expander_v.u_queue``) and 5 more of that expander. The tree stage's legalizations before it
passed.

Not run or not checked
----------------------

- The RTL freeze moved to 689818a after these runs (a stopped run with nothing to start takes no
  place in the queue). Placed with the head's flow (eight threads) it reached setup -3.26 ns (TNS
  -204.7 ns). The U expander stayed west (x 87, 375 and 752 um), but the V expander did not (x 51,
  205 and 1,424 um, all 56 slot counts east of x 1,000 um), and its hit queue went out along the
  south band again (x 538, 720 and 2,509 um). Its tree stage was running when this record was
  written.
- No top of the current RTL has been repaired at global route, routed or signed off.
- The cause of the 1,162 design-rule buffers at the start of the tree stage was not read net by
  net.
- Whether the expanders' spread comes from the new sequencer ports or from the placer's sensitivity
  to any change of the netlist was not separated.
