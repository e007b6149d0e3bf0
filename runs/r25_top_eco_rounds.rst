Top: ECO rounds on the routed database
======================================

Trial t10 of run r23 (the head's flow, route to its end with its antenna round) left the top with
setup -1.90 ns over 17 endpoints at sign-off, hold misses in shift at the APB inputs, 63 antenna
nets, 8 Metal5 shorts and 47 pins over the slew limit. The top had no ECO round (``route_eco 0``).
This run enables the two ECO rounds at the top and takes each trial from t10's ``routed.odb`` through
both rounds to GDS (``make top-final THREADS=4`` in build folders of their own, every earlier stage
given with ``-o``), and then through ``signoff run --only`` with every check of the layout (design,
size, equiv, structure, crossings, placement, macros, grid, routing, antenna, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions). The bench, coverage, mutant,
gate simulation, rtl and power checks were not run: the RTL and the synthesized netlist are those of
run r23. The floorplan check, flat timing and the clock arrival across the levels were run on each
trial's final database.

Trial e1: the rounds as the tile runs them
------------------------------------------

Round 1 in func: a buffer beside each of the 37 drivers over their capacitance limit, setup repair by
sizing to a 0.3 ns margin at the maximum RC, hold repair (5 buffers), and the 7 nets left in t10's
router violations routed again. Round 2 in shift: 70 hold buffers for 52 endpoints at the APB inputs
and in the chains. Each round's route is incremental (4,097 markers in its first pass, 9 after it)
with up to three antenna rounds of 10% margin: round 1 placed diodes on 68 and then 13 nets and
ended with 0 antenna nets and 27 Metal5 shorts, round 2 ended with 0 and 2. The rounds took 85 and
30 minutes of routing.

``eco.tcl`` first reverted 90 of its 200 resized cells, whose legalization moved them more than
10 um, so setup repair stopped short of its margin. The flow's final timing at the maximum RC read
+0.172 ns where sign-off read -0.139 ns on the same path (``table_field[1]`` to ``response_data[0]``,
through eight repeaters). The loads in the flow's report are about 10% lower (``place14386`` drives
188 fF there and 208 fF at sign-off), although the flow's maximum-RC SPEF holds 1.12 times the net
capacitance of sign-off's SPEF, which sign-off extracts with the same rules file. A session of its
own that reads the flow's SPEF into e1's final database reports 209 fF for that net, as sign-off
does, so the difference seems to lie in the timing state of the route's session rather than in the
extraction. We have not found its cause. The ECO round's own view before repair agreed with its
route's report in trial e3 (-0.763 ns in both).

The ECO's legalization left the macros placed instead of fixed, which the floorplan check reports
(14 items). ``legalize_changes`` now locks and releases only placed cells (commit 2dcc504); the ECO
stage then leaves the 14 macros FIRM, as before it.

One more repair round on e1's final database, in a session of its own, removed the wiring of the last
shorted net (net16571, from a placement buffer in the south band to a gate in the channel between the
tile rows), routed it again from an incremental global route and left no violation and no antenna
net. The ECO route stage now ends with up to two such rounds.

Trial e2: drivers of slow nets buffered
---------------------------------------

At sign-off e1 still had 25 pins over the slew limit at slow. The worst (``_24230_/B1``, 4.62 ns)
sits on a net whose driver is under its capacitance limit, so round 1 had not buffered it. In trial
e2 the driver of every net with a pin over the slew limit gets the same buffer as an overloaded
driver: 55 buffers in round 1 (e1: 37) and 8 in round 2. The route rounds took 71 and 34 minutes and
placed 154 diodes. Sign-off then finds no pin over the slew limit at any corner. Setup is worse
(-0.299 ns on the same path), because the rounds are otherwise e1's: round 2 in shift repairs no
setup. The trial's worktree held the benches' feed rule check of commit a1aa3f1, which sign-off's
design check refuses (see commit d052127); the check concerns the bench and not the layout.

Sign-off of the trials
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - t10 (run r23, no ECO)
     - e1
     - e2
   * - setup at slow (sign-off)
     - -1.90 ns, 17 endpoints
     - -0.139 ns, 1 endpoint
     - -0.299 ns, 1 endpoint
   * - hold, func and shift, every corner
     - -0.145 ns in shift at the APB inputs (37 endpoints at slow)
     - met
     - met
   * - routing: Metal5 shorts; LVS shorts
     - 8; 1
     - 1; 1
     - 2; 1
   * - antenna nets; kit's DRC deck
     - 63; clean
     - 0; clean
     - 0; clean
   * - pins over the slew limit at slow; over their capacitance limit
     - 47; 37
     - 25; 1 (shift)
     - 0; 1 (func), 2 (shift)
   * - grid, IR, clocks, macros, equiv, crossings, sdc
     - pass
     - pass
     - pass
   * - floorplan check, utilization after repair
     - 0.707
     - 0.711 (and the 14 macros not fixed)
     - 0.712 (the same)
   * - flat timing: setup; tile crossings; hold
     - -1.977; -0.332; -0.016 ns at fast in func, -0.102 ns in shift at slow
     - -0.340; -0.340; met
     - -0.373; -0.309; met
   * - clock arrival at slow: block skew, tiles' offset, SRAM offset, crossing skew
     - 0.759, +0.139 to +0.148, 0.621, 0.419 ns
     - 0.744, +0.140 to +0.149, 0.620, 0.412 ns
     - 0.774, +0.157 to +0.161, 0.632, 0.422 ns

Antenna passes in both trials with nothing under its pending row, so the row is removed. The other
rows of signoff/pending carry the figures of e1 and e2. The worst flat path starts at SRAM
``u_col_b``'s read (clocked at 3.34 ns, 5.44 ns to ``A_DOUT[6]``), whose buffer drives 0.79 pF
along the south band to the feed pins of tiles 1 and 3, and reaches ``u_tile1/c_word[6]`` 0.34 ns
late. The top's own timing takes the tile's input from its abstract and does not miss there.

Trial e3: the rounds the other way round
----------------------------------------

Trial e3 runs the flow of commit 3a5c9e0: round 1 in shift (55 buffers for capacitance and slew, 67
hold buffers), round 2 in func with setup repair to 0.3 ns and resized cells free to move 25 um. Its
round 1 route ran three antenna rounds and two repair rounds (4 nets each), and ended with 23 Metal5
shorts and one antenna net: both repair rounds routed the same four nets again and left them shorted.
Round 2 began at -0.763 ns in the ECO's own view and its sizing reached +0.163 ns, then -0.002 ns
after 52 resized cells went back (32 of them in the first pass, against 49 at 10 um in e1). Its
route, antenna round and two repair rounds (6 nets each) ended with 41 Metal5 shorts in the router's
report, all in the channel between the tile rows at x 800 to 1,000 um (``slice_vseg[0]`` and five
other nets against the tiles' VSS straps), one antenna net, no pin over the slew or capacitance
limit and setup +0.132 ns in the flow's report. The rounds took 3 h 14 min.

Its sign-off (the same checks as e1 and e2) meets setup and hold at every corner in both modes, so
nothing fails under the pending row for slack. It leaves 7 Metal5 shorts and 1 LVS short, one
antenna net (``net17292`` on Metal4, ratio 718 against 200) and four pins a few percent over their
capacitance limit (an SRAM output in func, three fanout buffers in shift). The head stays with e2's
rounds (func first, 10 um) and the repair rounds: against e2, e3 closes setup but opens antenna and
has more shorts, and both leave four checks open. Setup repair last with a channel that routes clean
is the next step. The floorplan check, flat timing and clock arrival were not run on e3.

Where the remaining misses come from
------------------------------------

Channel between the tile rows. On t10's global route, 116 to 125 nets cross the west half of the
channel at x = 600, 1,000 and 1,400 um: the slice buses (``slice_vseg``, ``slice_useg``,
``slice_number``, ``slice_hits``, ``cfg_tol``) from the sequencer in the west strip to the pins on
the channel side of all four tiles, their repeaters in the channel, and nets from the bands to gates
in the channel. The channel's west half holds about 340 logic cells and 305 placement buffers
already after global placement. Its 30 um give about 71 Metal3 tracks, 48 Metal5 tracks at the
TopVia1 spacing and half of Metal1. The last shorts run on Metal5 over a tile, between its edge and
its first supply strap, and cross the strap.

Clock arrival. Against the placement estimates of t10's tree stage, the routed arrivals at the top's
registers move by -0.166 to +0.331 ns (mean -0.016, standard deviation 0.118 ns): the band units
come later (bank feeders +0.124 ns on average, table registers +0.095, collection writer +0.087),
and the west strip's units earlier (intakes -0.098, expanders -0.044 and -0.069). On the path to
``u_collection_writer.slot_count_q[15]`` the routed load of each level above the leaves is 1.5 to
2.2 times the estimate, and the repeater net ``clknet_repeat21979`` is routed 1,281 um for a
727 um bounding box. Timing the tree stage again with other clock wire values (resistance 1.2 to
2.5 ohm/um, capacitance 0.16 to 0.25 fF/um) left the spread between estimate and route between
0.087 and 0.147 ns of standard deviation. No uniform wire model removes it, so a tree balanced on
placement estimates cannot meet the 0.6 ns block skew once routed. Balancing on global-route
parasitics is the next step.
