# Akaroa-XS

Akaroa-XS is the three-view crossing solver of a liquid-argon TPC trigger. For one readout region
(256 U, 256 V and 512 collection channels) it takes hits on three 32-bit AXI4-Stream inputs, finds
for every collection hit a pair of U and V wire segments whose coordinates add up to the sum
expected at that wire, assigns crossings greedily, and sends one 64-bit record per crossing. It is
built in IHP SG13G2 for 140 MHz as two hardened levels: four identical tiles `akaroa_tile`, which do
the compare and the assignment, and the top `akaroa_xs` with the hit intake, ten SRAMs, the slice
sequencer, the record merger and the APB registers.

![Top level after its detailed route to the end, with its antenna round (run r23, trial t9, commit 8d42748): tiles and SRAMs grey, top logic by unit](doc/img/akaroa_xs_r23_routed.png)

## Status

**Release 1.0 is commit ab7614a. The tile is signed off; the top is not.** `make signoff
THREADS=4` from a clean checkout of ab7614a took 3 h 50 min (run r20). `signoff run --release` gives
SIGNOFF PASS on the tile and SIGNOFF FAIL on the top (antenna, routing, drc, lvs, slack, clocks and
electrical, each with a row in signoff/pending). The release's top keeps its detailed route bounded
at the second iteration, because its global route overflows.

A second clean `make signoff THREADS=4`, of commit a65dba5 (run r24), rebuilt the tile bit for bit
(SIGNOFF PASS) and the top bit for bit as run r22: its clock plan by span and its route bounded at
the fifteenth iteration. The top gives SIGNOFF OPEN (open: routing, antenna, drc, lvs, slack,
electrical; the clocks check passes), and SIGNOFF FAIL with `--release`, where the tile passes. The
floorplan, flat timing and clock arrival checks fail on it, as on run r22. It is not named a release,
since the flow at the head gives a better top.

Since a65dba5, commits 387f2ba to deb01d2 give the top's feed bands more wiring room (run r23):

- the SRAM rows stand 7.56 um outside the core, with their keep-outs where they were, so that the
  cells keep their area and the wires between the SRAM pins and the tiles gain 7.56 um;
- Metal3 is left whole to the global router;
- the top routes signals on Metal1 too (clock nets from Metal2, a resistance-aware global route),
  while the placer keeps its layer range;
- the first global route takes forty congestion rounds;
- ECO rounds may run in a mode of their own (not yet used at the top).

On the same placement, global route overflow fell from 231 to 87 with Metal1 and to 46 with forty
rounds (run r22: 276). Run to its end, the detailed route left 16 Metal5 shorts (11 with forty rounds),
where run r22's stopped at 204 after 28 iterations. Its antenna round then added about 810 diodes, and
the router's second pass left 31 (trial t9).

`signoff run` on that route (trial t9, flow of commit 8d42748) gives SIGNOFF FAIL only because the
pending row for DRC had nothing left under it, and the row is removed: the kit's DRC deck passes.
Routing has 15 Metal5 shorts (run r22: 359), LVS 2 shorts (6) and antenna 57 nets (258). Setup is
-0.81 ns on 7 endpoints (-1.31 ns on 73). Hold is met in func but for one endpoint at -0.007 ns, and
-0.17 ns in shift at the APB inputs. The grid, IR and clocks checks pass. The floorplan check misses
by 0.007, and the flat timing and clock arrival checks fail (block skew 0.80 ns, tiles 0.14 ns late
at slow). The head's forty congestion rounds (trial t10) leave fewer shorts and worse timing: routing
8 Metal5 shorts, LVS 1 short and antenna 63 nets, but setup -1.90 ns on 17 endpoints, with 47 pins
over the slew limit (sign-off, run r23).

The table gives release 1.0's figures (run r20) and the latest figures with their run.

| target | specification | release 1.0 (run r20) | latest |
|---|---|---|---|
| clock at the slow corner | 7.14 ns | tile +0.007 ns (sign-off, maximum RC); top -1.568 ns (sign-off, 187 endpoints, bounded route) | top -0.81 ns (sign-off, 7 endpoints, route to the end; run r23, trial t9); -1.31 ns in runs r22 and r24 (bounded route) |
| hold | met at every corner | tile +0.045 ns (fast); top -0.76 ns at slow and -0.62 ns at fast in func, -1.10 ns in shift (sign-off) | top met in func but one endpoint at -0.007 ns (fast), -0.17 ns in shift at the APB inputs (sign-off, run r23, trial t9) |
| clock tree | fanout 8 at most; skew 0.6 ns over the block | tile skew 0.38 ns slow, insertion 1.91 ns (sign-off); top block skew 1.80 ns at slow (clock arrival check), port register skew 0.67 ns in func and 1.28 ns in shift (sign-off) | top block skew 0.80 ns at slow (clock arrival check, run r23, trial t9; 0.63 ns in runs r22 and r24), port register skew within its limits in both modes (sign-off) |
| clock pin slew | 150 ps | top 592 ps at typ on 96 pins (sign-off) | top within 150 ps (sign-off clocks check passes, runs r22, r24) |
| assignment loop | meets setup, no exception | met at sign-off | |
| slice interval | 280 cycles or less | 278 (top bench, workload) | |
| input stall cycles | 0 | 0 (top bench, workload) | |
| dropped hits in the workload | 0 | 0 (top bench, workload) | |
| record latency | 6 cycles or less | 6 (tile bench, latency) | |
| tile utilization | 54% | 54.0% placed, 66.7% routed | |
| top utilization (free of macros and halos) | 56% | 56.6% placed (outline frozen before the top's last RTL change); 69.8% after repair | 70.7% after repair (run r23, trial t9; the floorplan check allows 70%) |
| top outline | 2:1 | 3576.96 x 1787.94 um, 6.395 mm2 | |
| channels between tiles | 30 um at most | 29.76 and 29.82 um (run r08) | |
| cells per tile | about 18,000 | 30,283 synthesized at L = 16 | |
| top's own cells | about 13,000 | 18,702 synthesized | |
| global routing | no overflow | tile 400; top 1,488 | top 87 (run r23, trial t9), 46 with forty rounds (trial t10) |
| detailed routing | no violation | tile 0, no antenna net; top 13,396 router markers after two bounded iterations, 217 antenna nets | top 15 Metal5 shorts at sign-off, none in the kit's deck, 2 LVS shorts, 57 antenna nets after the antenna round (run r23, trial t9) |
| static IR drop | 1.5% per level | tile 0.13% (sign-off) | |
| power, typ, top bench's workload | no limit; reported | 167.3 mW: tiles 113.3, top's own logic 54.0 (SRAMs 9.0), all pins annotated (`make power`) | |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (also with `--release`); top SIGNOFF OPEN, and FAIL with `--release` | top SIGNOFF FAIL only because the pending row for DRC had nothing under it (run r23, trial t9); a65dba5 top SIGNOFF OPEN (run r24) |

Bench, mutant and coverage figures come from commit ed99be9 and later (RTL of the freezes: tile
47f80ae, top bb57f51). Mutants caught: tile 30 of 30 and 19 of 20 in control logic, top 28 of 30
and 18 of 20. All five survivors are proven equivalent (`make mutant-proofs`), the last only under
the feed rule of the segment links, which every bench run checks in a build of its own (`make
feed-rule`). Coverage: tile
100% of lines and of branches, top 98.5% and 98.5%. The layout figures come from the runs named,
whose records are in runs/. CI (`make ci`) passed on commit 5a1f18c in 14.5 minutes in a
fresh clone; later commits change only documents and run records. The power figure is
provisional: the block's own run at typ on the workload's activity.
The tile's timing at the top rests on its abstract (Liberty views written from the routed tile); the
flat timing check reads both routed netlists instead.

Closed: the tile at sign-off, with its scan shift simulation and floorplan check (runs r16, r20).
On the top (run r20), these checks pass: floorplan, crossings, lock, design, size, placement,
structure, equivalence, rtl, gate simulation, grid, IR, parasitics, corners, coverage, bench,
exceptions, constrained, SDC, macros and power. Since run r22 the clocks check passes too, and in run
r23 (trial t9) the kit's DRC deck. So do the scan shift simulation through all 20
chains of the routed top, the four-state reset run of both levels, the hand-off views and their
check.

Open items. Each miss of a sign-off check stands in signoff/pending with its figure.

- Top floorplan: the two expanders are 63% of the top's cells, and their maps stand at the west
  ends of the SRAM rows. Their regions hold 73 to 77% of cell area after placement and 82 to 86%
  after the tree (specification, section Regions). The rows cannot move further east without taking
  the banks off their feed pins.
- Top routing: the feed bands and the channel between the tile rows are short of east-west room.
  The global route sends the overflow up to Metal5 over the tiles' edges, where the tiles' abstract
  blocks the climb, and the detailed route leaves these as shorts, so LVS, antenna and the routing
  check fail (the kit's DRC deck passes since run r23). Overflow: 1,488 at release 1.0, 276 in runs r22 and r24, 87 and 46 since (run
  r23), most of it now in the west half of the channel between the tile rows, which repair and
  legalization fill with about 900 cells. The antenna round after a route to the end adds about 810
  diodes and routes everything again (run r23).
- Top timing and clocks at release 1.0: setup -1.57 ns, hold -0.76 ns on scan paths, -1.10 ns in
  shift at the APB inputs, port register skew 1.28 ns in shift, and clock pin slew 592 ps (run r20).
  Later figures are in the table's last column.
- The top's own checks fail at release 1.0: flat timing (setup -1.71 ns, tile crossings -1.02 ns
  from the SRAMs' DOUT) and clock arrival across the levels (block skew 1.80 ns; tiles 0.06 ns early
  at slow and 0.10 ns at fast) (run r20). In runs r22 and r24: flat timing setup -1.42 ns, tile
  crossings -0.17 ns, hold -0.13 ns in shift; clock arrival block skew 0.63 ns, tiles 0.10 to
  0.12 ns late at slow, SRAM offset 0.63 ns. In run r23 (trial t9):
  flat timing setup -0.89 ns, tile crossings -0.14 ns, hold -0.024 ns at fast in func and -0.14 ns
  in shift; clock arrival block skew 0.80 ns, tiles 0.135 to 0.142 ns late at slow, SRAM offset
  0.61 ns. The tiles come late because the placement estimates at the tree stage overstate the leaf
  nets' delay by about 0.13 ns and not the tiles' trunk (run r23).
- The top's ECO rounds are not used yet (`route_eco 0`). A round in shift mode mended the 58 shift
  hold misses at the APB inputs on run r22's routed top (commit 8897888), but no routed run has
  taken it to sign-off.
- Review G1 (feed paths up to 1.13 mm), G4 (SRAM lead against the 500 ps pair limit), G7 (the
  tiles' balance) and H1, H2, H4, H6 and H10 (the SRAM lift and Metal1 at the top) stay open
  (doc/design_review.rst).
- Surviving mutant: `previous_valid` set by a start is proven equivalent only under the feed rule
  of the segment links. Every bench run checks that rule at every instance, in a build of its own
  (`make feed-rule`), but no proof shows that the tile and the top keep it (verification plan, section Surviving mutants).

## Use

The project needs Yosys, OpenROAD, KLayout's Python module, Verilator, Icarus Verilog, Python 3 with
pytest, the IHP SG13G2 kit (`PDK_ROOT`) and the sign-off command `signoff` (version 1.6d), whose
SIGNOFF PASS is the project's sign-off. The test command, which CI runs:

    make ci

It runs the model's unit tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the
tile through global placement with the floorplan check, `signoff run --early` on the placed tile
and the top's netlist, the floorplan check on a database with known faults, which must fail, and
the mutant proofs with their fault run (`make mutant-proofs`, `make mutant-proofs-fault`, which need
SBY and Yices), and the bench runs with the feed rule check of the segment links and its fault run
(`make feed-rule`, `make feed-rule-fault`).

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
A bounded detailed route is asked for with `ROUTE_ITERATIONS=N` (the router's last iteration, both
levels) or `TOP_ROUTE_ITERATIONS=N` (the top only). The top's route is bounded at its fifteenth iteration
by default (`TOP_ROUTE_ITERATIONS=14`, run r22; release 1.0 stopped after the second) while its global
route overflows, which also skips its antenna round; `TOP_ROUTE_ITERATIONS=` runs it to the router's end
and through its antenna round (run r23: about two and a half hours at 4 threads). The eco
stage mends the last capacitance and setup misses on the routed database in two rounds, each from
its extraction at the maximum capacitance. It sizes cells in place (a resized cell that would move
more than 10 um keeps its old size), keeps the cells on clock nets, and routes only the changed nets
again, with up to three antenna rounds. A level whose route is not clean yet passes its database
through (`route_eco 0`, the top). Build output goes to build/.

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
