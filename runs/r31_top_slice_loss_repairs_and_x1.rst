Top: slice-loss repairs, their review, and the first placement of the repaired RTL
=================================================================================

The top's RTL lost slices with legal input in four ways, and loaded its table port registers from
the held APB request before that request's synchronizer. This run records the repairs (commits
9124a26 and 453f93f, new top RTL freeze 453f93f), the tests that show each fault, a review of the
repaired sequencer, and a first placement of the repaired top (trials x1 to x3). The build machine was new,
so the tile was built again from its sources first.

Repairs and their tests
-----------------------

Each test fails on the RTL before its repair and passes after it. The sign-off bench has twelve
runs; the longer cases run in ``make top-cases``, which CI now runs.

.. list-table::
   :header-rows: 1

   * - fault
     - before
     - repair
     - test
   * - bring-up window held for the whole run
     - slices 1556 to 1570 dropped after 1,040 slices (DROP_SLICE 15)
     - the window ends once the sequencer reaches the first common slice
     - ``top-cases``, longrun
   * - RUN set again before the stop is taken
     - planes never arm again; ``slice 2039: 0 of 11 records seen``
     - the stop is taken five cycles after the fall, the planes arm at once, the stopped run's
       closed slices finish (drain)
     - sign-off run restart
   * - a late slice takes its tile's next slice with it
     - ``slice 85: 0 of 27 records seen``, DROP_SLICE 1
     - the slice waits for its tile; dropped only once a plane has opened the slice seven after it
     - sign-off run late
   * - table port registers load before the synchronizer
     - ``table port ... loaded at an edge without request_sync in IDLE``
     - load only at the IDLE edge that sees ``request_sync``
     - table port check in the feed rule build
   * - a plane four to seven slices behind loses half of the slices
     - 16 of 40 slices dropped at 1,120 cycles of skew
     - none in the design: at full load a slot is held about 1,143 cycles after the last plane
       closes its slice and is wanted again 1,960 cycles after the first, and a plane k periods
       behind needs about k + 5 slots of the eight that the required SRAMs give. The interface now
       asks for 800 cycles and states what happens beyond.
     - ``top-cases``, skew, burst, jitter (800 cycles, no loss) and skew_far (1,120 cycles, every
       drop one that the interface allows)

Review of the repaired sequencer
--------------------------------

A review given only the requirements, the changed sections and the sequencer's RTL found four faults
(design review J1 to J4). The serious one: a slice of a stopped run that started after RUN rose
again waited for the expanders' write progress, which is void until the next run's first close, and
hung for good when RUN fell again first (``slice 308: 0 of 20 records seen``, STATUS.IDLE low, so
the tables could not be loaded). Each expander now reports that nothing is left behind its lookup,
and the bank feeders take that as the slice written (commit 453f93f; ``top-cases`` run waiting
fails before it). The 840-cycle bound first chosen lost slices with uneven trailer spacing and
bursts right after every trailer (3 of 24 streams at 840 cycles, none at 800), so the bound is 800
cycles. The model armed a plane on a later hit one slice late, against the interface, and now
follows it. A slice counted at a stop can be counted again by the next run; the register map says
so.

Function checks of the freeze
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off bench (``--only lock,design,bench``, commit da0abac)
     - 12 runs pass, slice_interval 278, no stall, no drop; 28.8 s of simulation
   * - coverage (CI on commit da0abac)
     - 99.0% of lines, 99.1% of branches
   * - mutants (CI on commit da0abac)
     - 28 of 30 and 17 of 20 in control logic. At commit b8e99a9 two more had survived, a drained
       report stuck at 0 (18) and a close mark stuck at 0 (109); the restart run's new first section
       and the workload's check of its own figures catch them (slice_interval 294 with 109). The
       survivor in the sequencer (91, the bring-up flag set when a drain ends) is equivalent by the
       argument in the verification plan; its pdr proof was still open after five minutes.
   * - ``make ci`` in a fresh clone of commit da0abac
     - passes in 17.4 minutes, with the tile's sign-off running alongside

Tile rebuilt on a new machine
-----------------------------

``make tile-final THREADS=4`` from the sources on an empty build folder took 3 h 4 min of stage time
(detailed route 6,545 s, the first ECO round's route 2,589 s), with the top's trials and the function
checks running alongside. ``make signoff-tile`` then gave SIGNOFF PASS (29 checks passed; frozen,
macros, rebuilt, levels and faults not applicable), setup +0.0067 ns and hold +0.0468 ns, the figures
of run r27's trial tileH. The tile is unchanged by this run's repairs.

Trial x1: the repaired top placed
---------------------------------

Commit 453f93f's top (19,299 cells synthesized) through the head's flow at eight threads, with the
tile's views written from its routed database (``TILE_ABSTRACT_STAGE=routed``) so that the top could
start before the tile's ECO rounds ended. Global placement converged in 382 iterations (HPWL
3.76 m, p6 on older RTL 378), setup -1.79 ns after the placement repair and -1.58 ns placed, hold
-0.56 ns before the tree.

The tree stage stopped in legalization. After the clock plan (1,049 gates and stage buffers, 406
clock gate copies) two U expander queue registers at the core's west edge found no site
(``DPL-0036``). A trial copy of the stage that legalizes a second time when the first fails got
past that, and then the legalization after the design-rule repair (331 buffers, 70 resized cells)
failed on 38 cells, all in the west strip north of y 1,350 um beside the north-west tile, where the
U expander's logic stands:

::

   Holding 10829 clock cells and registers in place
   Total Placement Failures:         38
   [ERROR DPL-0036] Detailed placement failed.

With the registers and clock cells held, the logic of the full north-west strip has nowhere to go.
The same flow passed this stage on run r30's p9 (commit 360f8e9), so the strip was already at its
limit. Not run: the global route and everything after it, on any top of the repaired RTL. The
picture is x1's placement (doc/img/akaroa_xs_r31_x1_placed.png): the U expander (blue) fills the
north-west corner and strip, the V expander (orange) the south-west.

Trial x2: x1's floorplan with one row in three of the west strip kept free until the tree stage, as
the feed bands are (a trial change to flow/top_place.tcl, not kept), otherwise as x1. Global
placement converged in 409 iterations, and legalization took its HPWL from 3.64 m to 3.84 m (6%,
x1 1%). Setup was -3.72 ns after the placement repair (x1 -1.79 ns) and -6.33 ns placed, the worst
through a chain of about 40 repair buffers from ``map_u_word[15]`` to ``u_expander_u.slot_count_q[32]``.
Every legalization of the tree stage passed, but setup after the tree was -10.63 ns, and -5.73 ns on
2,969 endpoints after its repair (``u_expander_u.word_q[10]``); run r30's p9 on older RTL had
-1.936 ns there. Hold repair then needed 527 buffers and reached +0.031 ns. The reserve costs the
expanders more than it gives, and x2 was stopped at the end of its tree stage.

Trial x3: the reserve over the north half of the strip only (rows above the north tile's middle,
45 rows), which the head now has (commit 947445e). Global placement converged in 414 iterations and
legalization left 3.29 m of HPWL. Setup was -0.12 ns after the placement repair and -5.77 ns placed,
again through repair buffers, from ``u_expander_v.u_hit_queue.read_pointer_q`` to
``u_expander_v.word_q``. Every legalization of the tree stage passed. The tree's setup repair took
-6.269 ns to -3.136 ns on 25 endpoints (TNS -41.4 ns, worst ``u_expander_v.charge_q[0]``), the
chain removal took 39 buffers out of 6 chains, and hold reached +0.030 ns with 314 buffers. The
stage's own report after those steps reads -6.839 ns at slow (TNS -96.9 ns), the worst from the V
hit queue's read pointer through a ``sg13g2_buf_1`` left driving 0.241 pF, with 248 pins over a slew
limit for the global route stage's design-rule repair; clock skew 0.439 ns at slow.
Its global route stage was still in the router's extra iterations to remove overflow (27 of 40)
after 40 minutes when the session's runs were stopped, so its overflow and timing at global route
were not read.

.. list-table::
   :header-rows: 1

   * - trial
     - global placement
     - setup after repair, placed
     - tree stage
   * - x1 (head before 947445e)
     - 382 iterations, HPWL 3.81 m legalized
     - -1.79 ns, -1.58 ns
     - legalization fails: 2 cells after the clock plan, 38 after the design-rule repair
   * - x2 (reserve over the whole west strip)
     - 409 iterations, HPWL 3.84 m legalized
     - -3.72 ns, -6.33 ns
     - passes; setup -10.63 ns after the tree, -5.73 ns on 2,969 endpoints after repair
   * - x3 (reserve over its north half, 947445e)
     - 414 iterations, HPWL 3.29 m legalized
     - -0.12 ns, -5.77 ns
     - passes; setup -6.27 ns after the tree, -3.14 ns on 25 endpoints after repair

Next: the repaired top through global route and detailed route from x3's tree, the weak drivers that
the tree stage's repair and chain removal leave, then the ECO rounds and sign-off.
