Top: tile input edges, a routed clock balance and a third ECO round
==================================================================

Run r25 left the top with four sign-off checks open (routing, LVS, slack, electrical) and three of
the project's own checks failing (floorplan, flat timing, clock arrival across the levels). This run
reads the causes that r25 had left open, changes the flow at each, and tries the changes in trials
of their own, each in a build folder of its own, the flow at four threads: t11 and t12 from the tile's
abstract through the top's ECO rounds, e4 and e5 as ECO rounds on earlier routes. The bench,
coverage, mutant, gate simulation, rtl and power checks were not run: the RTL and the synthesized
netlists are those of run r23.

What was read
-------------

**Flat timing.** Trial e1's worst flat path (-0.340 ns) runs from SRAM ``u_col_b``'s read through
one buffer that drives 0.794 pF across both tiles of the south row. It reaches
``u_tile1/input18036/A`` with a 1.750 ns edge, and that input buffer then takes 0.455 ns; into tile
3 the edge is 1.308 ns and the buffer 0.407 ns. The tile's timing views are written for a sharp edge
at each input (no driver), with scalar setup arcs, so the top's own timing met this path. Timed
with the route's extraction, 381 of the tile's 852 input pins saw edges over 0.5 ns and 176 over
1 ns, up to 2.25 ns (``slice_vseg[5]`` of tiles 2 and 3): the kit's own limit of 2.51 ns was the only
one that repair held.

**The flow's timing after the route.** The flow's final report reads the final extraction at
nominal RC (``final.tcl``), which is why it read e1's worst path 0.31 ns better than sign-off in run
r25 (``place14386`` drives 188 fF there, 209 fF at the maximum RC, 188 x 1.12 = 211). A session that
extracts, scales and reads the SPEF back reports 209.5 fF, as sign-off does, so the route stages'
own reports were right. The final report now reads the last route's extraction at the maximum RC.

**Design rules that the ECO did not see.** Trial e2's sign-off found two scan enable buffers
(``fanout18474``, ``fanout18938``) and one SRAM output over their capacitance limit. The scan enable
tree is constant under the functional constraints, which the rounds' checks used in func; and the
list of violators (``report_check_types -violators``) leaves out the SRAMs' outputs, which the list
of the worst pins shows (``u_map_v.u_macro/A_DOUT[5]``, 64.8 fF against 64).

**Clock arrival: estimates against the route.** On t10's tree, the per-register clock arrivals of
the tree stage's placement estimates correlate with the routed ones at 0.64 (routed less estimated:
mean -0.014 ns, standard deviation 0.118 ns), those of the global route's parasitics at -0.52 (mean
+0.381, standard deviation 0.219 ns). The global route's parasitics are no better base for a
balance than the placement's. The late tail of the routed top (4.02 to 4.04 ns at slow: the
collection writer's slot counters, ``col_address``, ``geo_write_data``) was the latest part of the
tree already in the estimate (3.71 to 3.77 ns) and rides on whole upper branches of the tree in the
bands: at the fast corner 0.16 and 0.23 ns of its path lie in two repeater stages behind wires
loaded with 0.25 and 0.30 pF.

**The channel between the tile rows.** The guides of e2's two shorted nets show the mechanism of
the global route's overflow: where the channel's west half had no room left, the global route went
down into the south tile on Metal4 outside the tile's corridors (``net16982`` at x 1,325 um, from
y 849.6 to 885.6 um), where the tile's abstract blocks Metal4, and ran on Metal5 over the tile below
its first supply strap. The detailed route can reach that Metal5 only across the strap, and leaves
a short there. ``net16982`` itself runs from a buffer beside the west tiles' pins (x 649 um) to gates
placed in the channel 700 to 1,100 um further east.

Changes
-------

- The tile's timing views carry a transition limit of 0.5 ns on every input but ``clk``
  (``abstract.tcl``), which the top's repair holds and its sign-off checks (commit 0f8c58c).
- The tiles' clock branch aims 0.115 ns early at the tree stage, and the SRAM lead is 0.40 ns
  (0f8c58c).
- A third ECO round (``eco_modes {func shift drv}``) buffers the drivers over a design rule limit
  after the second round's route and routes again the nets left in its violations; the checks read
  the worst thousand pins with scan_en free and count pins within 1% of their limit; a block's input
  over its slew limit gets a buffer of its own beside the block (8b9af7c, 3860388, f7fc565,
  5d037cf).
- The first ECO round sets the tiles' clock branch against the top's registers with the pad cell
  that comes nearest, and pads SRAM taps more than their lead ahead of the block's mean, on the
  route's extraction (``clock_eco.tcl``, 27db64a, 2f232a4). As first written (27db64a) it also
  padded the early first-level elements up to 0.35 ns below the latest; trial e5 below shows why
  that went out again.
- A repair round of the ECO route stops after eight detailed route iterations (5e3e6c8): on e2's
  second route one ran through 64 iterations at four violations.
- The final report times at the maximum RC (8b9af7c).
- Placement keeps out of the channel's west half until the clock tree (8d72af5). A first version
  cut the channel's rows (bfe0026); trial t12's tree stage then balanced its elements only to 4.46
  to 6.53 ns (skew 2.11 ns, setup -6.29 ns), because the buffers that join the north and south
  halves of the tree stand in the channel and legalization pushed them away. That trial was stopped
  at the tree stage and run again as a keep-out (below). Legalization after global placement and
  repair may now move cells as far as the level allows (bc61a6c): with the keep-out, 20 cells found
  no place within the legalizer's default reach.

Trial e4: the third round on e2's route
---------------------------------------

Trial e4 took e2's final database as the second round's route and ran the third round of commit
8b9af7c (before the checks read the worst pins). It buffered the two scan enable buffers, routed
their nets and e2's two shorted nets again, and its repair rounds (without the bound on their
iterations) stayed at four violations; the route ended with 6 router violations and no antenna net
in 36 minutes. Sign-off (the same checks as run r25): setup -0.299 ns on the same endpoint as e2,
hold met, the two scan enable buffers within their limit, the SRAM output ``u_map_v`` A_DOUT[5]
now 66.86 fF against 64 (it gained a diode), the same two Metal5 shorts and one LVS short; DRC,
antenna, IR and the other checks pass. On e2's second route the checks of commit 3860388 find the
SRAM output too (three pins over, four within 1%).

Trial e5: the routed clock balance on t10's route
-------------------------------------------------

Trial e5 took t10's routed database through the first round of commit 27db64a. In the round's own
view (the route's extraction) the top's 789 first-level elements spread from 3.297 to 4.054 ns;
pads in 542 places brought them to 3.551 to 4.044 ns, the top's registers from 3.297-4.056 ns to
3.506-4.024 ns, the tiles' branch got a buffer of ``sg13g2_buf_16`` (-0.077 to +0.007 ns against
the top's registers) and all ten SRAM taps got pads. The new pads stood a median 11 um from their
loads, but 278 of them more than 30 um and up to 179 um away (the tree stage's pads: 17 of 398).
The round's route then took 2 h 52 min and ended with 102 router violations (e1: 27). Timed on its
extraction, the top's registers spread from 3.568 to 4.346 ns (0.78 ns), with their mean at 3.816
ns and the tiles 0.070 ns early; the SRAM taps stood 0.27 to 0.48 ns ahead of the block's mean.
The balance made the spread no smaller once routed, so the first round no longer pads the elements
(2f232a4); it still sets the tiles' branch and the SRAM taps. The trial was stopped in its second
round.

Trial t11: the tile's input limit and the tree aims
---------------------------------------------------

Trial t11 ran the top from its floorplan with the tile's new views (commit 0f8c58c). Repair at
placement added 1,419 buffers where t10 added 1,110, and at the repair stage 363 where t10 added
224. The tree stage balanced its elements to 3.682-4.132 ns at slow (t10: 3.594-3.854) and set the
tiles' branch at -0.169 ns against the target of -0.115 ns. Global route: overflow 73 (t10: 46),
setup -1.347 ns before repair and +0.290 ns after it, hold met; 19 pins over a slew limit, of which
the four tiles' ``test_mode`` at 1.5 ns (its net comes from a port under case analysis, which
repair leaves alone; the ECO now buffers such block inputs). The detailed route's main loop ended
at 22 violations (t10: 11), 401 nets then got diodes, and the trial was stopped in the antenna
round's route at about 40 violations, when trial t12 had shown the better route.

Trial t12: the channel left to the wires
----------------------------------------

Trial t12 is t11 with the channel's keep-out (commits 8d72af5 and bc61a6c), from t11's power grid.
After placement no cell stood in the keep-out (x 644 to 1,839 um; t10: 403 cells there). The tree stage
balanced its elements to 3.590-4.070 ns and the tiles' branch to -0.089 ns. The global route had
no overflow, the first time at the top (t10: 46, t11: 73); setup was -0.488 ns before the repair
round and -0.147 ns after it, hold met. The detailed route's main loop came down to 1 violation
(t10: 11, t11: 22) in 77 minutes. 401 nets then got diodes, and the antenna round's route started
again from 50,901 violations; it ended at 1 violation (a Metal5 marker between two signal nets at
229.4, 865.1 um) and 74 antenna nets after 3 h 13 min, the whole route stage. Timed at the maximum
RC: setup -1.864 ns, hold -0.064 ns at fast, 49 pins over a slew limit and 64 over a capacitance
limit, which the ECO rounds are for.

Sign-off of t12's route, without the ECO rounds (the routed database taken as final, then
``final.tcl``, the stream and ``signoff run --only`` with every check of the layout, at 10 jobs):

.. figure:: ../doc/img/akaroa_xs_r26_routed.png

   Trial t12 after its detailed route with its antenna round, before the ECO rounds: cells by unit
   as in run r23's picture; the channel's west half holds only the clock tree's and repair's cells
   (scripts/layout_dump.tcl, scripts/layout_picture.py).

.. list-table::
   :header-rows: 1

   * - item
     - t12's route (run r26)
     - t10's route (run r23)
   * - routing: shorts; LVS
     - none; LVS clean (sign-off asks to remove both pending rows)
     - 8 Metal5 shorts; 1 LVS short
   * - antenna nets; kit's DRC deck
     - 74; clean
     - 63; clean
   * - setup at slow; hold
     - -1.824 ns, 98 endpoints (``geo_low_word[8]`` to the collection writer); -0.012 ns at fast in
       func, -0.032 ns in shift at the APB inputs
     - -1.90 ns, 17 endpoints; -0.145 ns in shift
   * - pins over the slew limit at slow; over the capacitance limit
     - 48 (the tiles' ``test_mode`` among them, 1.10 ns against 0.5 at typ); 60
     - 47; 37
   * - grid, IR, clocks, macros, equiv, crossings, sdc, placement, structure, parasitics, corners
     - pass
     - pass

The project's own checks on it: the floorplan check fails only on utilization (0.719 against
0.70; the macros are fixed); flat timing fails on setup (-1.864 ns, crossings -0.275 to -0.534 ns);
the clock arrival across the levels now meets the tiles' offset and the crossing skew with SRAMs
at slow, and fails on block skew (0.844 ns), SRAM offset (0.572 ns) and crossing skew (0.528 ns).
These are the route's figures before the ECO rounds, which mend setup, hold, design rules and the
antenna nets.

t12's ECO rounds (commit 2f232a4, four threads) were started on its routed database; their first
round set the tiles' branch at -0.040 ns against the top's registers and padded two SRAM taps. They
had not finished when this record was written, and their figures are not part of it.

Where this leaves the top
-------------------------

The channel's keep-out removed the global route's overflow and the routing and LVS shorts of the
route; this is the route that the ECO rounds should start from. The flat timing and clock arrival
checks can be judged only after the ECO rounds. Block skew stays the largest clock miss: the late
tail in the bands rides on upper branches of the tree whose routed wires are longer than estimated,
and padding the early side on the route did not hold (e5). The floorplan check's utilization rose
with the tile's input limit (0.719 on t12's route before the ECO rounds).
