# Akaroa-XS

Akaroa-XS is the three-view crossing solver of a liquid-argon TPC trigger. For one readout region
(256 U, 256 V and 512 collection channels) it takes hits on three 32-bit AXI4-Stream inputs, finds
for every collection hit a pair of U and V wire segments whose coordinates add up to the sum
expected at that wire, assigns crossings greedily, and sends one 64-bit record per crossing. It is
built in IHP SG13G2 for 140 MHz as two hardened levels: four identical tiles `akaroa_tile`, which do
the compare and the assignment, and the top `akaroa_xs` with the hit intake, ten SRAMs, the slice
sequencer, the record merger and the APB registers.

![Top level after a detailed route bounded at its second iteration (run r18): tiles and SRAMs grey, top logic by unit](doc/img/akaroa_xs_r18_routed.png)

## Status

The tile is signed off: `signoff run` in full gives SIGNOFF PASS on run r16, the tile with its feed
pins moved east under the banks (setup +0.007 ns at the slow corner with maximum RC, hold +0.045 ns
at the fast corner). The top is not signed off. Its flow now plans its own clock tree, holds the tree
and the registers in place through repair, and seeds each unit beside the pins and SRAMs that it
serves (runs r15, r17 and r18). On the committed flow (run r18) the top reaches global route with
1,488 overflow and -1.24 ns of setup, and its sign-off run on a detailed route bounded at its second
iteration gives setup -1.57 ns (run r14: -8.03 ns), port register skew in shift 1.28 ns (4.43 ns) and
hold -0.76 ns, and passes the floorplan check. The RTL is frozen at commit 47f80ae for the tile and
bb57f51 for the top. `make signoff` rebuilds both levels from a clean checkout and runs the sign-off
command and the project's own checks. On a clean checkout of commit c0fdc8c it took 2 h 58 min at 8
threads (run r19): the tile came out bit for bit as in run r16, and the build, the scan shift
simulation, the reset run, every fault run and the hand-off views passed, while the sign-off runs,
the floorplan check, flat timing and the clock arrival check failed as listed below.

| target | specification | measured | from |
|---|---|---|---|
| clock at the slow corner | 7.14 ns | tile +0.007 ns (sign-off, maximum RC); top -1.57 ns (sign-off, 187 endpoints, bounded route), -1.24 ns at global route (flow) | runs r16, r18 |
| hold | met at every corner | tile +0.045 ns (fast); top -0.76 ns at slow and -0.62 ns at fast in func, -1.10 ns in shift (sign-off) | runs r16, r18 |
| clock tree | fanout 8 at most; skew 0.6 ns over the block | tile skew 0.38 ns slow, insertion 1.91 ns (sign-off); top mean insertion 3.32 ns, spread 1.64 ns at slow (flow, routed), port register skew 0.67 ns in func and 1.28 ns in shift (sign-off) | runs r16, r18 |
| assignment loop | meets setup, no exception | met at sign-off | run r16 |
| slice interval | 280 cycles or less | 278 | top bench, workload |
| input stall cycles | 0 | 0 | top bench, workload |
| dropped hits in the workload | 0 | 0 | top bench, workload |
| record latency | 6 cycles or less | 6 | tile bench, latency |
| tile utilization | 54% | 54.0% placed, 66.7% routed | run r16 |
| top utilization (free of macros and halos) | 56% | 56.6% placed (outline frozen before the top's last RTL change); 69.8% after repair | run r18 |
| top outline | 2:1 | 3576.96 x 1787.94 um, 6.395 mm2 | run r18 |
| channels between tiles | 30 um at most | 29.76 and 29.82 um | run r08 |
| cells per tile | about 18,000 | 30,283 synthesized at L = 16 | run r16 |
| top's own cells | about 13,000 | 18,716 synthesized | run r15 |
| global routing | no overflow | tile 400; top 1,488 | runs r16, r18 |
| detailed routing | no violation | tile 0, no antenna net; top 13,396 router markers after two bounded iterations, 217 antenna nets | runs r16, r18 |
| static IR drop | 1.5% per level | tile 0.13% (sign-off) | run r16 |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF FAIL (see runs/r18) | runs r16, r18 |

Bench, mutant and coverage figures come from commit ed99be9 and later (RTL of the freezes above):
mutants caught tile 30 of 30 and 19 of 20 in control logic, top 28 of 30 and 18 of 20, four of the
five survivors proven equivalent (`make mutant-proofs`); coverage tile 100% of lines and of branches,
top 98.5% and 98.5%. The layout figures come from the runs named, whose records are in runs/: run r16
with the flow of commit 9c318e6 (tile), run r18 with the flow of commit b159d73 (top), runs r15 and
r17 with the flows named in their records. CI (`make ci`) passed on commit fc20e8e in 14.1 minutes in a fresh clone; later commits change only
documents and run records. Power on the top bench's workload at typ is 167.3 mW for the block
(`make power` on run r18, provisional; the integration notes give the parts).

Closed: the tile at sign-off, with its scan shift simulation and floorplan check (run r16); the top's
floorplan check, its crossings, and its lock, design, size, placement, structure, equivalence, rtl,
gate simulation, grid, IR, parasitics, corners, coverage, bench, exceptions, constrained, SDC, macros
and power checks (run r18); the scan shift simulation through all 20 chains of the routed top and the
four-state reset run of both levels on the current RTL.

Open items (each miss of a sign-off check stands in signoff/pending with its figure):

- Top floorplan: the two expanders are 63% of the top's cells and their maps stand at the west ends
  of the SRAM rows, so their regions hold 75 to 77% of cell area after placement and 82 to 87% after
  the tree (specification, section Regions). The rows cannot move further east without taking the
  banks off their feed pins.
- Top clock tree: the planned tree brought the mean insertion at slow from 4.16 to 3.32 ns and the
  clock cells from 70,700 to 38,670 um2, but registers still spread over 1.6 ns, 96 clock pins exceed
  150 ps of slew at typ, and hold repair gives up within its setup margin where the tree is wide; the
  tiles are balanced at slow only, 0.08 ns early at fast (runs r17, r18).
- Top routing: 1,488 global route overflow, mostly Metal4 in the feed bands and the channel between
  the tile rows, at the ends of the tiles' corridors, where the tree's cross-row branches add to the
  crossing wires (run r18); the detailed route stays bounded at its second iteration until global
  route is clean, so DRC, LVS, antenna and the routing check fail.
- Top timing: setup -1.57 ns (187 endpoints), hold on scan paths -0.76 ns, and in shift mode -1.10 ns
  at the APB inputs, since the pclk registers now take clk at the registers' mean (run r18).
- The top's own checks: flat timing (setup -1.71 ns, tile crossings -1.02 ns from the SRAMs' DOUT) and
  clock arrival across the levels (block skew 1.80 ns, SRAM clocks up to 0.51 ns after the mean where
  the tap rule aimed at 0.45 ns before) fail (run r18).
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
