# Akaroa-XS

Akaroa-XS is the three-view crossing solver of a liquid-argon TPC trigger. For one readout region
(256 U, 256 V and 512 collection channels) it takes hits on three 32-bit AXI4-Stream inputs, finds
for every collection hit a pair of U and V wire segments whose coordinates add up to the sum
expected at that wire, assigns crossings greedily, and sends one 64-bit record per crossing. It is
built in IHP SG13G2 for 140 MHz as two hardened levels: four identical tiles `akaroa_tile`, which do
the compare and the assignment, and the top `akaroa_xs` with the hit intake, ten SRAMs, the slice
sequencer, the record merger and the APB registers.

![Top level after its detailed route and three ECO rounds (run r30, trial c3e, the top RTL before a2aa171): routing, DRC and LVS clean, setup -3.18 ns; tiles and SRAMs grey, top logic by unit, clock cells pink](doc/img/akaroa_xs_r30_c3e_final.png)

## Status

**Release 1.0 is commit ab7614a. The tile is signed off; the top is not.** `make signoff
THREADS=4` from a clean checkout of ab7614a took 3 h 50 min (run r20); `signoff run --release` gives
SIGNOFF PASS on the tile and SIGNOFF FAIL on the top.

The top's RTL freeze is now 2bb3f9f (commits 9124a26, 453f93f, 029bb86, 689818a, 02d9eb6, 051293e
and 2bb3f9f). It mends the ways in which the top lost slices with legal input, and a crossing that
its waiver did not describe. The sequencer's bring-up window lasted the whole run, so 1,025 slices
after the first common slice the next 1,023 were dropped. RUN set again before the old run had
stopped left the planes unarmed. A slice that closed late took the next slice of its tile with it.
The table port registers loaded from the held APB request before its synchronizer. A second stop
while a stopped run still drained dropped the closed slices of the run in between, and a new run
numbered behind a stopped one had every slice refused while the stopped run drained (029bb86, with
689818a for a stopped run that had nothing to start). The sequencer held only one stopped run behind
the draining one, so a third stop dropped the closed slices of the third run, and a stop during
bring-up counted slice numbers that no plane had kept (02d9eb6). A stop after a run of more than
1,024 slices added about three times the run's length to DROP_SLICE (051293e). Stopped runs wait in
a queue of eight places, one for each buffer slot that a waiting run can hold, each loaded through
a clock gate of its own (2bb3f9f). Each repair has a test that fails on the RTL before it. The top
synthesizes to 22,971 cells (474,833 um2), against 20,174 (428,982 um2) for 029bb86. The buffers,
two 256-word SRAMs per view as the requirements fix them, carry a plane at most about three slice
periods behind the others at full load, not the seven slices that the interface had promised. With
unevenly spaced trailers 800 cycles hold, and the interface now asks for that (specification,
section Buffers).

**No layout of the top carries any of these repairs.** The top of 2bb3f9f places legally (run
r36, setup -6.14 ns before its tree), but its tree stage found no site for 974 cells (run r36) and
479 cells (run r37), so it has no tree, route or sign-off. Its cells take 0.65 of the area free of
macros and halos at synthesis and 0.77 placed, against the specification's 56%, and no flow change
tried so far gives the tree room (runs r35 to r37). The last top laid out to the end and signed off
after its ECO rounds is run r30's trial c3e, whose RTL is that of bb57f51, older than a2aa171: it
lacks every repair above, and the top figures below are its own.

The table gives the specification's targets, release 1.0's figures (run r20) and the latest
figures with the run that made them.

| target | specification | release 1.0 (run r20) | latest |
|---|---|---|---|
| clock at the slow corner | 7.14 ns | tile +0.007 ns (sign-off, maximum RC); top -1.568 ns (sign-off, 187 endpoints, bounded route) | top -3.180 ns on 92 endpoints, TNS -43.6 ns (sign-off after the ECO rounds, run r30, c3e) |
| hold | met at every corner | tile +0.045 ns (fast); top -0.76 ns at slow and -0.62 ns at fast in func, -1.10 ns in shift (sign-off) | top met in func, -0.006 ns in shift at fast on 2 APB inputs (run r30, c3e) |
| clock tree | fanout 8 at most; skew 0.6 ns over the block | tile skew 0.38 ns slow, insertion 1.91 ns (sign-off); top block skew 1.80 ns at slow (clock arrival check) | top block skew 0.637 ns at slow (clock arrival check, run r30, c3e); port register skew within its limits (sign-off clocks check) |
| clock pin slew | 150 ps | top 592 ps at typ on 96 pins (sign-off) | top within 150 ps (sign-off clocks check, run r30, c3e) |
| assignment loop | meets setup, no exception | met at sign-off | met at sign-off (tile, run r16) |
| slice interval | 280 cycles or less | 278 (top bench, workload) | 278 (top bench, workload, commit 2bb3f9f) |
| input stall cycles | 0 | 0 (top bench, workload) | 0 (commit 2bb3f9f) |
| dropped hits in the workload | 0 | 0 (top bench, workload) | 0 (commit 2bb3f9f) |
| record latency | 6 cycles or less | 6 (tile bench, latency) | 6 |
| tile utilization | 54% | 54.0% placed, 66.7% routed | as release 1.0 |
| top utilization (free of macros and halos) | 56% | 56.6% placed; 69.8% after repair | 74.1% after the ECO rounds (run r30, c3e; the floorplan check allows 70%); 2bb3f9f: 64.9% synthesized with scan, 77.2% placed (run r37, t0, tile's placed views) |
| top outline | 2:1 | 3576.96 x 1787.94 um, 6.395 mm2 | as release 1.0 |
| channels between tiles | 30 um at most | 29.76 and 29.82 um (run r08) | as release 1.0 |
| cells per tile | about 18,000 | 30,283 synthesized at L = 16 | as release 1.0 |
| top's own cells | about 13,000 | 18,702 synthesized | 22,971 synthesized (commit 2bb3f9f) |
| global routing | no overflow | tile 400; top 1,488 | top 38 on run r30's p9 (older RTL); 029bb86 31,949 after forty rounds, in the south-west quarter (run r33) |
| detailed routing | no violation | tile 0, no antenna net; top 13,396 router markers after two bounded iterations, 217 antenna nets | top routing check clean, DRC and LVS pass, no antenna net after the ECO rounds (run r30, c3e) |
| static IR drop | 1.5% per level | tile 0.13% (sign-off) | |
| power, typ, top bench's workload | no limit; reported | 167.3 mW: tiles 113.3, top's own logic 54.0 (SRAMs 9.0), all pins annotated (`make power`) | |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (also with `--release`); top SIGNOFF OPEN, and FAIL with `--release` | top open on slack alone among the checks of the layout (run r30, c3e) |

Bench, mutant and coverage figures of the top come from the RTL freeze 2bb3f9f with the sign-off
configuration of this README's commit, those of the tile from ed99be9 (tile RTL freeze 47f80ae).
Top: 12 sign-off bench runs, the extra bench run `refall` and the 19 runs of `make top-cases` pass;
coverage 99.1% of lines and 99.2% of branches (97.5% and 98.4% by the 12 runs alone); mutants caught
28 of 30 and 18 of 20 in control logic (17 of 20 without the extra run, which a release counts).
Tile: 30 of 30 and 19 of 20; 100% of lines and branches. Of the six survivors of both levels, five
are proven equivalent (`make mutant-proofs`), one of them only under the feed rule of the segment
links. The power figure is provisional: the block's own run at typ on the workload's activity. The tile's
timing at the top rests on its abstract (Liberty views written from the routed tile); the flat
timing check reads both routed netlists instead. CI (`make ci`) passed on commit 22e39b7 in a fresh
clone in 19 minutes.

Closed:
- The tile at sign-off, with its scan shift simulation and floorplan check (runs r16, r20); with
  the head's flow its sign-off and floorplan check pass again (run r27, trial tileH).
- On the top (run r20): floorplan, lock, design, size, placement, structure,
  equivalence, rtl, gate simulation, grid, IR, parasitics, corners, coverage, bench, exceptions,
  constrained, SDC, macros and power. On c3e after its ECO rounds (run r30): routing, antenna, DRC
  (the kit's deck), LVS, electrical and clocks. The scan shift simulation through all 20 chains of
  a routed top, the four-state reset run of both levels, the hand-off views and their check.
- Function: every slice processed in runs of more than 1,024 slices, RUN set again at once, slices
  that close late, and the table port loading only after the request's synchronizer (commit
  9124a26 and the mend of 453f93f); the closed slices of a run stopped while an earlier one drains,
  and a new run numbered behind a stopped one (commits 029bb86 and 689818a); the closed slices of
  any number of runs stopped in turn, and the count of a stop during bring-up (commit 02d9eb6); the
  count of a stop after more than 1,024 slices (commit 051293e). Each has a test that fails on the
  RTL before it. None of these is in a laid-out top (open items).

Open items. Each miss of a sign-off check stands in signoff/pending with its figure.

- The top of the current RTL (2bb3f9f) is not laid out to the end and not signed off. With the
  flow of this commit its cells fill 0.79 of the area that placement may use, and placement
  legalized at setup -6.14 ns (TNS -767.1 ns), the worst from the V expander's drop count to
  `u_control` and through the V expander's slot counts. The tree stage then found no site for 974
  cells, most of them the expanders' and the tree's own in the west, and was stopped (run r36);
  on the tile's placed views it found none for 479, then 482 (run r37). Placement legalizes only
  without the rows that earlier flows kept free for the tree, and with them the cells fill 0.85
  and placement does not legalize (runs r35, r36). The placed cells take 0.77 of the area free of
  macros and halos: registers 0.48, and the 5,000 to 7,000 buffers that the fanout limit of 8 and
  the wire lengths need, with placement timing-driven or not, 0.06 to 0.09 (run r37). Spreading
  the cells before the tree's legalization was refused by the placer (GPL-0301). The two
  expanders and the sequencer hold 72% of the placed area: the top needs less cell area, most of
  it theirs, before its tree can be built.
  The last top laid out to the end and signed off is run r30's trial c3e (RTL of bb57f51), which
  has none of the function repairs listed as closed above.
- Crossings: the last signed-off tops (release 1.0, run r20, and run r30's c3e) pass the crossing
  check only under the waiver of the held APB request (`request_address`, `request_data`,
  `request_write`: "taken in clk only after the request's synchronizer"). Its reason holds for the
  RTL from 9124a26 on, whose table port registers in `akaroa_control` load only at the edge at
  which the control is in IDLE and sees `request_sync`, and not for those tops, where the same
  45 registers load at every `clk` edge in IDLE, before the synchronizer. No top of the current RTL
  has reached the crossing check.
- Top timing (run r30, c3e, after its ECO rounds): setup -3.180 ns on 92 endpoints at slow in func,
  the worst from `u_expander_v.p5_count_q[1]` through the admission logic of the V expander;
  hold -0.006 ns at fast in shift on 2 endpoints from APB inputs. The ECO's first round routed 579
  changed nets again through a full global route of the level and sent some round the column
  channel between the tiles (one net from 0.18 to 0.82 pF).
- Flat timing on c3e: in func setup -3.325 ns at slow, tile crossings -0.364 to -0.869 ns; the func
  hold figure was not recorded. In shift hold -0.046 ns at fast; its path was not recorded (run
  r30). Clock arrival across the levels on c3e: block skew 0.637 ns (limit 0.6), tiles 2 and 3's
  registers 0.069 ns late (limit 0.05), SRAM crossing skew 0.507 ns (limit 0.5).
- Floorplan check: top utilization 0.741 after the ECO rounds against 0.70 (run r30, c3e).
- Top floorplan: the two expanders are 63% of the top's cells, and their maps stand at the west
  ends of the SRAM rows. Their regions hold 80% of cell area after placement and 89 to 91% after
  the tree (specification, section Regions; run r29). On the head's placement before these RTL
  repairs the worst path after the tree ran through 25 gates of the V expander's admission logic
  (-1.936 ns, run r30, trial p9).
- The senders must keep every plane within 800 cycles of the first to close a slice; the eight
  buffer slots that the required SRAMs give cannot carry the seven slices of skew that the
  interface had promised (specification, section Buffers). Beyond 800 cycles slices are dropped
  and counted.
- Release 1.0's top figures (run r20): setup -1.57 ns, hold -0.76 ns on scan paths, -1.10 ns in
  shift at the APB inputs, flat timing setup -1.71 ns, block skew 1.80 ns.
- Review G1 (feed paths up to 1.13 mm), G4 (SRAM lead against the 500 ps pair limit), G7 (the
  tiles' balance) and H1, H2, H4, H6 and H10 (the SRAM lift and Metal1 at the top) stay open
  (doc/design_review.rst).
- Surviving mutant: `previous_valid` set by a start is proven equivalent only under the feed rule
  of the segment links. Every bench run checks that rule at every instance, in a build of its own
  (`make feed-rule`), but no proof shows that the tile and the top keep it (verification plan,
  section Surviving mutants).
- A stopped run's slice that waits for its tile is dropped once the next run has opened the slice
  seven after its own first slice (interface, section APB). No run exercises this rule, and no run
  has more than two stopped runs waiting at once, so the queue's eight places rest on the argument
  of the specification (section Stop) and are not tested in full (verification plan, section Known
  weaknesses).

## Use

The project needs Yosys, OpenROAD, KLayout's Python module, Verilator, Icarus Verilog, Python 3 with
pytest, the IHP SG13G2 kit (`PDK_ROOT`) and the sign-off command `signoff` (version 1.6d), whose
SIGNOFF PASS is the project's sign-off. The test command, which CI runs:

    make ci

It runs the model's unit tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the
tile through global placement with the floorplan check, `signoff run --early` on the placed tile
and the top's netlist, the floorplan check on a database with known faults, which must fail, the
four-state reset run of both levels with its fault run (`make reset-x`, `make reset-x-fault`, which
need Icarus Verilog), the mutant proofs with their fault run (`make mutant-proofs`, `make mutant-proofs-fault`, which need
SBY and Yices), the bench runs with the feed rule check of the segment links and the table read and
table port checks of the top's control, with their fault runs (`make feed-rule`, `make
feed-rule-fault`, `make table-read-fault`), and the top bench's longer cases (`make top-cases`:
more than 1,024 slices with and without a stop at the end, plane skew at and beyond the 800-cycle bound, write bursts, a stopped run's
slices, arming by a later hit, a second and a third stop while stopped runs wait, a run numbered
behind a stopped one, stops during bring-up, and both resets in the cycle after an end record
leaves).

Other targets: `make tile-STAGE` and `make top-STAGE` stop after a stage (synth, floorplan, scan,
pdn, global, stitch, repair, place, cts, route, eco, final). OpenROAD's results depend on its thread
count (`THREADS`, 4 by default); runs r12 and r13 used `THREADS=8`. The tile's abstract is written from its
final database, or from its placement with `TILE_ABSTRACT_STAGE=placed`, which the top's placement
runs used. `make signoff` builds both levels to GDS, runs the sign-off command on the tile (alongside
the top's build) and then on the top, and the project's own checks with their fault runs: the floorplan check, the scan shift
simulation (`make scan-sim`), the four-state reset run (`make reset-x`), flat timing across the
levels (`make flat-timing`) and the clock arrival across the levels (`make hierarchy-clocks`).
`make handoff` writes the hand-off views (GDS, LEF, Liberty at three corners with early views for
hold, netlists, SPEF, plain SDC per mode, the tile's abstract) from the final databases into
build/handoff, and `make signoff` ends with it. `make handoff-check` times each Liberty view against
the block and checks the LEF against the GDS, and `make power` gives the power of both levels on the
top bench's workload, as the integration notes describe.
Both levels route to the router's end with an antenna round (the top takes about two and a half
hours at 4 threads, run r23); `ROUTE_ITERATIONS=N` (both levels) or `TOP_ROUTE_ITERATIONS=N` (the
top only) stops the detailed route after iteration N for a first look, which also skips the antenna
round. The eco stage mends the last design-rule, setup and hold misses on the routed database in up
to three rounds, each from its extraction at the maximum capacitance. A buffer goes beside each
driver over or within 1% of its capacitance limit or with a pin over the slew limit (a block input
over its limit gets a buffer of its own), cells are sized in place (a resized cell that would move
more than 10 um keeps its old size), the cells on clock nets keep their size, and hold buffers
follow. Only the changed nets and the nets left in a router violation are routed again, on guides
from the level's own global route, with up to three antenna rounds of one pass of diodes each and
two rounds of eight iterations that reroute the nets still in a violation; at the top each route
of a round stops after its 24th iteration. The tile runs two rounds in func and passes its
database through the third. The top first sets its tiles' clock branch and pads the SRAM taps that
stand more than their lead ahead, on the route's extraction, runs the second round in shift for
hold at the APB inputs, and the third for design rules only. Build output goes to build/.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: the package, wrappers (rtl/lib), the tile (rtl/tile) and the top (rtl/top) |
| tb/ | the self-checking benches of both levels |
| model/ | the bit-exact reference model and the case generator |
| tests/ | the model's unit tests, the generated cases and the fault cases of the own checks |
| formal/ | equivalence proofs of surviving mutants |
| constraints/ | SDC per level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the floorplan check and the layout picture |
| designs/, signoff/ | sign-off configurations and the specification's limits |
| doc/ | specification, interface, design review, verification plan, integration notes |
| runs/ | the table of runs and a record of each |
