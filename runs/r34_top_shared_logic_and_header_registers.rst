Top: logic shared between units, the slice header registers, and room at the tree stage
=========================================================================================

This run takes the RTL freeze 689818a through the tree stage, finds why the V expander's slot
counts leave the west strip, and tries five changes of placement. Every trial starts from the
floorplan and power grid of 689818a in the head's flow of 48cd7cb (run r33) and uses the tile's
final views. The base ran at eight threads, the trials at seven, each in a build folder of its own:

- base: the head's flow (run r33's placement) through the tree stage.
- f1: the slice header registers in a fence of the west strip, and the cells that the final global
  placement leaves outside their fence pulled in again before legalization (eight threads).
- L: the base's placement, with the tree stage's legalization allowed 2,000 um in x in place of
  1,000 um.
- S: one row in six kept free over the whole west strip, not only its north half, and the slice
  header registers in a fence of the west strip.
- S2: S with the shared logic cloned for each unit (below).
- S4: the shared logic cloned for each unit and the slice header registers held beside the
  sequencer through global placement, with the head's strip reserve (commit of this record).

The base at the tree stage
--------------------------

The tree stage stopped in the legalization after the clock plan: four attempts left 163, 142 and
130 cells without a site, 66 of the last 130 in the V expander's segment queue
(``u_expander_v.u_queue``) and nearly all the rest in that expander, all within x 10 to 260 um and
y 15 to 180 um. After placement, cells cover 0.81 of the west strip beside the south-west tile
(x 10 to 176 um, y 11 to 819 um) and 0.86 of the row end under it (x 176 to 777 um, y 11 to 167 um),
against 0.76 and 0.85 at the north-west, where the strip has its reserve rows. Within the
legalizer's reach of 1,000 um in x and 600 um in y from that corner the tile leaves only the strip,
the row end and the band under the channel map, so the failure is one of room, not of search. The
clock plan made 591 clock gate copies for register groups wider than 200 um (385 on 029bb86).

Why the V expander's slot counts leave
--------------------------------------

The worst path after placement (-3.26 ns) runs from ``map_v_word[15]`` at the south band through
the V expander's admission logic, placed at x 1,846 to 1,886 um, up an ``sg13g2_inv_16`` and six
``sg13g2_buf_16`` repeaters to the north feed band at y 1,773 um and back to
``u_expander_v.segment_count_q[3]`` at the south band. The logic that it climbs to drives the V
expander's slot counts, which stand in the north feed band at x 1,124 to 1,893 um, beside the
collection writer's slot counts. Two things tie them there:

- Flat synthesis shares equal logic between units. The clear of slot s's count, ``count_clear``
  for slot s or ``count_flush[s]``, is one ``sg13g2_nor2_1`` for the U expander, the V expander and
  the collection writer together (``_22127_`` for slot 2 drives 7 slot count registers of each), so
  the three units' counts pull together. Over the whole top, 1,378 logic cells had loads in more
  than one unit (fenced units counted by fence): 503 ``sg13g2_inv_1``, 263 ``sg13g2_nor2_1``, 233
  ``sg13g2_nand2_1``, 87 ``sg13g2_xnor2_1``, 77 ``sg13g2_a21oi_1`` and others.
- The sequencer's slice header registers (``slice_hits``, ``slice_useg``, ``slice_vseg``) take the
  top's net names and so join no unit and no fence. Each loads the four tiles and the feeders, whose
  pins leave it free anywhere between the tile columns, and the V and U headers each take their
  count from all 56 of an expander's slot counts through its count multiplexer. The V header
  registers stood at a mean of x 1,539 um (x 840 to 1,892 um), the U header's at x 141 um.

The fences of the top's placement script only seed the final global placement; it then weighs a
fence no more than any other place.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - placed: setup, TNS
     - tree stage
   * - base
     - -3.26 ns, -204.7 ns
     - legalization after the clock plan failed (130 cells at the fourth attempt)
   * - f1 (fence pulled in again)
     - detailed placement failed (71 cells without a site)
     - not run
   * - L (legalization reach 2,000 um)
     - the base's
     - 2 cells without a site; HPWL 4.63 to 8.55 m at that legalization
   * - S (reserve over the whole strip, header fence)
     - -5.96 ns, -1,041.9 ns
     - legalization failed (262 and 265 cells, segment queues of both expanders); 869 gate copies
   * - S2 (S with shared logic cloned)
     - -3.26 ns, -350.5 ns
     - passed: -10.267 ns, TNS -5,544.2 ns; 250 pins over the slew limit; 270 gate copies
   * - S4 (shared logic cloned, header registers held)
     - -2.25 ns, -24.2 ns
     - passed: -4.482 ns, TNS -377.5 ns; hold +0.034 ns slow, +0.015 ns fast; 72 pins over the
       slew limit, 11 over the capacitance limit, 3 over the fanout limit; 346 gate copies

f1 pulled 1,425 of the south fence's 6,067 cells and 890 of the north fence's back in after the
final placement, and the region then held more than it can: the detailed placement found no site
for 71 cells. L's legalization moved cells from the south-west corner up to 2,000 um east and
nearly doubled the wire, and still left two cells. S's reserve over the south half of the strip
pushed cells into the row ends (0.92 and 0.90) and the expanders' slot counts out of both fences,
and its header fence, which only seeds, did not keep the header registers: in S and S2 they went
to the north feed band and the east strip.

In S4 the header registers stay where they are held (x 61 to 109 um, y 873 to 903 um, at the west
end of the channel between the tile rows), and the V expander's 56 slot counts come to the strip
just north of them (x 39 to 159 um, y 1,062 to 1,160 um), the U expander's beside them (y 1,202 to
1,300 um). The expanders' registers stand at x 50, 172 and 558 um (V) and 45, 167 and 522 um (U)
at the 10th, 50th and 90th percentile (base: 51, 205 and 1,424 um; 87, 375 and 752 um), the
sequencer's at 35, 97 and 163 um. The hit queues went out along the feed bands instead: 224 of
the V hit queue's 595 registers east of x 900 um (90th percentile x 2,372 um), the U hit queue's
to x 1,656 um. The worst path after S4's tree runs from ``u_expander_v.u_hit_queue.read_pointer_q[0]``
through the read multiplexer over those entries (a ``sg13g2_nand3_1`` taking 2.55 ns on its wire) to
``u_expander_v.charge_q[5]``. Cells cover 0.83 of the south-west strip and 0.88 of its row end
after S4's placement, and the tree stage's legalizations all passed.

The clones are equal in function to the cells they copy and add 1,378 cells; the placement script
reports their number (``Shared logic: ... cells cloned``).

Global route of S4
------------------

S4's global route (seven threads) was in its eleventh extra round of forty when the machine was shut
down. Its log and database were lost with the build folder, and no overflow or timing figure of it
was read.

Not run or not checked
----------------------

- No top of the current RTL has been routed globally to the end, repaired at global route, routed or
  signed off.
- S4 was run at seven threads, and the flow of this commit has not been run at eight from the
  floorplan.
- Whether the hit queues' spread along the bands costs more than the slot counts' spread did was
  judged only by S4's worst path after the tree.
