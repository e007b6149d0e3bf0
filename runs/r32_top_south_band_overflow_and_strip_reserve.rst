Top: south band overflow of the strip reserve, legalization retries
=================================================================

Run r31 left trial x3 (one row in three of the west strip's north half kept free until the tree
stage, commit 947445e) through its tree stage, with its global route stopped in the router's extra
iterations. This run reads that global route to its end, builds the head's placement of RTL freeze
453f93f with the tile's final views, and tries the tree stage on x1's placement with legalization
retries.

Global route of x3
------------------

x3's tree stage database through one global route with ten congestion rounds (the head's stage asks
for forty), four threads, in a scratch script. It ended in 4 min 17 s:

::

   Metal3           372036        192504           51.74%             9 /  1 / 677
   Metal4           429631        173867           40.47%             1 / 10 / 10931
   Metal5          1069491        312766           29.24%            10 /  1 / 5737
   Total          2127265        797027           37.47%            26 / 19 / 18012
   worst slack max -8.20
   tns max -578.31

Nearly all of the 18,012 overflows lie in the south feed band, between the south tiles and the south
SRAM row, from x 750 to 3,750 um. The nets there are the V expander's hit queue entries
(``u_expander_v.u_hit_queue.g_entry[*].entry_q``), table and geometry words and the bank feeders.
The cause is the placement of the hit queue:

.. list-table::
   :header-rows: 1

   * - ``u_expander_v.u_hit_queue``, 595 cells
     - x, 10th / 50th / 90th percentile
     - y, same
     - in the south band east of x 900 um
   * - x1 placed (no strip reserve)
     - 449 / 595 / 745 um
     - 25 / 85 / 146 um
     - 3
   * - x3 placed (one row in three)
     - 747 / 1,927 / 3,385 um
     - 36 / 115 / 157 um
     - 507

With a sixth of the north strip's rows held, the U expander moved south (its 10th percentile of y
from 1,211 to 1,128 um) and the V side had less room. The fences of the expanders only seed the
placement, and the final global placement spread the V hit queue along the whole south band. The
head's own placement of 453f93f (tile views from the final tile, eight threads) did the same: 507
of the 595 cells east of x 900 um in the south band, setup -4.36 ns placed. It was stopped before its
global route.

Legalization retries on x1's placement
--------------------------------------

On x1's placement the tree stage was run with a legalization that, when it fails, releases the held
registers and clock cells and tries again (four attempts, four threads):

.. list-table::
   :header-rows: 1

   * - legalization
     - cells without a site, attempts 1 to 4
   * - after the clock plan
     - 2, 1, 1, 0 (passes)
   * - after the design-rule repair (334 buffers), registers held at the first attempt
     - 39, 7, 9, 9 (the stage stops)

The head's placement failed the legalization after the clock plan on 16 cells with a single retry.
The north strip beside the north-west tile is filled to about 0.83 of its area at placement
(x1: 110,715 um2 of cells in 134,128 um2 between x 10 and 176 um and y 969 and 1,777 um), and the
tree and its repair add more than the legalizer can fit there. The retries stay in the flow, since
they pass the first legalization, and the strip reserve is halved to one row in six (commit f777a6b),
to leave room for the tree with less pressure on the V side.

Not run or not checked
----------------------

- One row in six (22 rows) on the head's build, eight threads: placed setup -0.72 ns (TNS -3.05 ns,
  x1 -1.58 ns, x3 -5.77 ns), hold -0.62 ns before the tree. The V hit queue is still partly spread
  along the south band (x 393 / 1,399 / 2,833 um at the 10th, 50th and 90th percentile, 328 of its
  595 cells east of x 900 um). The tree stage's first six legalizations passed at their first
  attempt; the stage had not ended, and its global route had not run, when this record was written.
- x3's global route ran ten congestion rounds, not the stage's forty, and had no repair.
- No top of the current RTL has been routed or signed off.
- The proof for the sequencer's bring-up mutant (91) with ``abc pdr`` and ``bring_up_q`` and
  ``before_start_q`` free to differ ran for 90 minutes on one thread and stayed undecided.
