# Akaroa-XS

Akaroa-XS is the three-view crossing solver of a liquid-argon TPC trigger. For one readout region
(256 U, 256 V and 512 collection channels) it takes hits on three 32-bit AXI4-Stream inputs, finds
for every collection hit a pair of U and V wire segments whose coordinates add up to the sum
expected at that wire, assigns crossings greedily, and sends one 64-bit record per crossing. It is
built in IHP SG13G2 for 140 MHz as two hardened levels: four identical tiles `akaroa_tile`, which do
the compare and the assignment, and the top `akaroa_xs` with the hit intake, ten SRAMs, the slice
sequencer, the record merger and the APB registers.

![Top level after a detailed route bounded at its second iteration (run r17): tiles and SRAMs grey, top logic by unit](doc/img/akaroa_xs_r17_routed.png)

## Status

The tile is signed off: `signoff run` in full gives SIGNOFF PASS on run r16, the tile with its feed
pins moved east under the banks (setup +0.007 ns at the slow corner with maximum RC, hold +0.045 ns
at the fast corner). The top is not signed off. Its flow now plans its own clock tree, holds the tree
and the registers in place through repair, and seeds each unit beside the pins and SRAMs that it
serves (runs r15 and r17). On the current flow the top reaches global route with 1,996 overflow and
-2.23 ns of setup, and its sign-off run on a detailed route bounded at its second iteration (run r17)
gives setup -5.73 ns against -8.03 ns in run r14, port register skew in shift 1.24 ns against
4.43 ns, and hold -0.47 ns. The RTL is frozen at commit 47f80ae for the tile and bb57f51 for the top.
`make signoff` rebuilds both levels from a clean checkout and runs the sign-off command and the
project's own checks (run r13 on an earlier flow, 2 h 33 min at 8 threads); it has not yet been run
from a clean checkout of the current flow.

| target | specification | measured | from |
|---|---|---|---|
| clock at the slow corner | 7.14 ns | tile +0.007 ns (sign-off, maximum RC); top -5.73 ns (sign-off, 306 endpoints, bounded route), -2.23 ns at global route (flow) | runs r16, r17, r15 |
| hold | met at every corner | tile +0.045 ns (fast); top -0.47 ns at slow in func and in shift, -0.41 ns at fast (sign-off) | runs r16, r17 |
| clock tree | fanout 8 at most; skew 0.6 ns over the block | tile skew 0.38 ns slow, insertion 1.91 ns (sign-off); top mean insertion 3.36 ns, spread 1.91 ns at slow (flow, routed), port register skew 1.10 ns in func and 1.24 ns in shift | runs r16, r17 |
| assignment loop | meets setup, no exception | met at sign-off | run r16 |
| slice interval | 280 cycles or less | 278 | top bench, workload |
| input stall cycles | 0 | 0 | top bench, workload |
| dropped hits in the workload | 0 | 0 | top bench, workload |
| record latency | 6 cycles or less | 6 | tile bench, latency |
| tile utilization | 54% | 54.0% placed, 66.7% routed | run r16 |
| top utilization (free of macros and halos) | 56% | 56.7% placed (outline frozen before the top's last RTL change); 70.8% after repair (over the 70% that the floorplan check allows) | run r17 |
| top outline | 2:1 | 3576.96 x 1787.94 um, 6.395 mm2 | runs r15, r17 |
| channels between tiles | 30 um at most | 29.76 and 29.82 um | run r08 |
| cells per tile | about 18,000 | 30,283 synthesized at L = 16 | run r16 |
| top's own cells | about 13,000 | 18,716 synthesized | run r15 |
| global routing | no overflow | tile 400; top 1,996 | runs r16, r15 |
| detailed routing | no violation | tile 0, no antenna net; top 13,971 router markers after two bounded iterations, 219 antenna nets | runs r16, r17 |
| static IR drop | 1.5% per level | tile 0.13% (sign-off) | run r16 |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF FAIL (see runs/r17) | runs r16, r17 |

Bench, mutant and coverage figures come from commit ed99be9 and later (RTL of the freezes above):
mutants caught tile 30 of 30 and 19 of 20 in control logic, top 28 of 30 and 18 of 20, four of the
five survivors proven equivalent (`make mutant-proofs`); coverage tile 100% of lines and of branches,
top 98.5% and 98.5%. The layout figures come from the runs named, whose records are in runs/: run r16
with the flow of commit 9c318e6 (tile), runs r15 and r17 with the flows named in their records.
CI (`make ci`) passed on commit 9d33ee8 in 14.3 minutes.

Closed: the tile at sign-off, with its scan shift simulation and floorplan check (run r16); the top's
lock, design, size, placement, structure, equivalence, grid, parasitics, corners, coverage, bench,
exceptions, constrained, SDC, macros and power checks (run r17); the scan shift simulation through
all 20 chains of the routed top and the four-state reset run of both levels on the current RTL.

Open items (each miss of a sign-off check stands in signoff/pending with its figure):

- Top floorplan: the two expanders are 63% of the top's cells and their maps stand at the west ends
  of the SRAM rows, so their regions hold 75 to 77% of cell area after placement and 82 to 87% after
  the tree (specification, section Regions). The rows cannot move further east without taking the
  banks off their feed pins.
- Top clock tree: the planned tree brought the mean insertion at slow from 4.16 to 3.36 ns and the
  clock cells from 70,700 to 38,060 um2, but registers still spread over 1.9 ns, the merger's gated
  registers come 1.1 ns after the mean (port register skew in func), 65 clock pins exceed 150 ps of
  slew at typ, and hold repair gives up within its setup margin where the tree is wide (run r17).
- Top routing: 1,996 global route overflow, mostly Metal4 in the feed bands and the channel between
  the tile rows, where the tree's middle buffers land (run r15); the detailed route stays bounded at
  its second iteration until global route is clean, so DRC, LVS, antenna and the routing check fail.
- Top timing: setup -5.73 ns (306 endpoints), recovery -0.57 ns from the clk reset synchronizer
  (seeded at the south-east end in run r17, left to placement since), output setup -0.43 ns on scan
  outputs of the tiles (run r17).
- The top's own checks on run r17: flat timing and clock arrival across the levels fail; the
  floorplan check fails on utilization after repair (0.708).
- Review G1 (feed paths up to 1.13 mm) and G4 (SRAM lead against the 500 ps pair limit) stay open
  (doc/design_review.rst).
- Surviving mutant: `previous_valid` set by a start survives; it is equivalent only under the
  interface's feed rules, which no proof assumes yet (verification plan, section Surviving mutants).

## Use

The project needs Yosys, OpenROAD, KLayout's Python module, Verilator, Icarus Verilog, Python 3 with
pytest, the IHP SG13G2 kit (`PDK_ROOT`) and the sign-off command `signoff` (version 1.6d), whose
SIGNOFF PASS is the project's sign-off. The test command, which CI runs:

    make ci

It runs the model's unit tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the
tile through global placement with the floorplan check, `signoff run --early` on the placed tile
and the top's netlist, the floorplan check on a database with known faults, which must fail, and
the mutant proofs with their fault run (`make mutant-proofs`, `make mutant-proofs-fault`, which need
SBY and Yices).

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
levels) or `TOP_ROUTE_ITERATIONS=N` (the top only). The top's route is bounded at its second iteration
by default (`TOP_ROUTE_ITERATIONS=1`, as in run r10) while its global route overflows, which also skips
its antenna round; `TOP_ROUTE_ITERATIONS=` runs it to the router's end. The eco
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
