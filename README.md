# Akaroa-XS

Akaroa-XS is the three-view crossing solver of a liquid-argon TPC trigger. For one readout region
(256 U, 256 V and 512 collection channels) it takes hits on three 32-bit AXI4-Stream inputs, finds
for every collection hit a pair of U and V wire segments whose coordinates add up to the sum
expected at that wire, assigns crossings greedily, and sends one 64-bit record per crossing. It is
built in IHP SG13G2 for 140 MHz as two hardened levels: four identical tiles `akaroa_tile`, which do
the compare and the assignment, and the top `akaroa_xs` with the hit intake, ten SRAMs, the slice
sequencer, the record merger and the APB registers.

![Top level after a detailed route bounded at its second iteration (run r14): tiles and SRAMs grey, top logic by unit](doc/img/akaroa_xs_r14_routed.png)

## Status

The tile is signed off: `signoff run` in full gives SIGNOFF PASS on the ECO of run r12 (setup
+0.147 ns at the slow corner with maximum RC, hold +0.055 ns at the fast corner). The top is not
signed off (run r14: 23 checks pass, among them levels on the signed-off tile). It has a GDS from a
detailed route bounded at its second iteration, and its timing, routing and clock tree are far from
clean: its west holds the two expanders at 90% cell density and more, so each repair's legalization
moves cells hundreds of micrometres (run r11). `make signoff`
rebuilds both levels from a clean checkout and runs the sign-off command and the project's own
checks (run r13, 2 h 33 min at 8 threads). The RTL of both levels is frozen at commit 47f80ae.

| target | specification | measured | from |
|---|---|---|---|
| clock at the slow corner | 7.14 ns | tile +0.147 ns (sign-off, maximum RC); top -8.03 ns (sign-off, 522 endpoints, bounded route) | runs r12, r14 |
| hold | met at every corner | tile +0.055 ns (fast); top -0.43 ns slow in func, -4.73 ns in shift (sign-off) | runs r12, r14 |
| clock tree | fanout 8 at most | tile skew 0.37 ns slow, insertion 1.73 ns (sign-off); top skew 1.25 ns over the block's registers at slow, tiles 0.17 to 0.19 ns after the top (flat, limits 0.6 and 0.05 ns) | runs r12, r14 |
| assignment loop | meets setup, no exception | met at sign-off | run r12 |
| slice interval | 280 cycles or less | 278 | top bench, workload |
| input stall cycles | 0 | 0 | top bench, workload |
| dropped hits in the workload | 0 | 0 | top bench, workload |
| record latency | 6 cycles or less | 6 | tile bench, latency |
| tile utilization | 54% | 54.0% placed, 66.6% routed | runs r03, r12 |
| top utilization (free of macros and halos) | 56% | 56.0% placed; 74.8% after repair (over the 70% that the floorplan check allows) | runs r11, r14 |
| top outline | 2:1 | 3576.96 x 1787.94 um, 6.395 mm2 | runs r11, r13 |
| channels between tiles | 30 um at most | 29.76 and 29.82 um | run r08 |
| cells per tile | about 18,000 | 30,279 synthesized at L = 16 | run r07 |
| top's own cells | about 13,000 | 18,681 synthesized | run r11 |
| global routing | no overflow | tile 101 (Metal3); top 4,728 | runs r07, r14 |
| detailed routing | no violation | tile 0, no antenna net; top 13,959 router markers after two bounded iterations, 229 antenna nets | runs r12, r14 |
| static IR drop | 1.5% per level | tile 0.18%, top 0.28% (sign-off) | runs r12, r14 |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top SIGNOFF FAIL (23 pass, see runs/r14) | runs r12, r14 |

Bench figures come from commit 47f80ae, the frozen RTL. The layout figures come from the runs named,
whose records are in runs/: runs r12 and r14 were made with the flow of commit 205d454 (r12 on the
route of run r07, r14 on the tile of run r12), run r13 from a clean checkout of commit 1594113, and run
r11 with the flow of commit 205d454 before two of its settings were taken out again. CI (`make ci`)
passed on commit 2e40fb2 in 15.5 minutes, with mutants caught (tile 30 of 30 and 19 of 20 in control logic, top 28 of 30 and 17 of 20) and
coverage of both benches at tile 100% of lines and 99.2% of branches, top 98.5% and 98.0%. At commit 494061e
the mutant check catches tile 30 of 30 and 19 of 20, top 28 of 30 and 18 of 20, and four of its five
survivors are proven equivalent (`make mutant-proofs`); coverage is tile 100% of lines and of
branches, top 98.5% and 98.5%.

Closed: the tile, at sign-off, with its scan shift simulation and floorplan check (run r12); the
top's rtl, equivalence, gate simulation, structure, crossings, macros, grid, IR, power and levels
checks (run r14); the scan shift simulation through every chain of the routed netlists of both levels
and the four-state reset run of both levels (run r13).

Open items (each miss of a sign-off check stands in signoff/pending with its figure):

- Top floorplan: the west strip and the two row ends hold the expanders (3,770 of the top's 5,820
  flops) at 90% density and more after the tree. Hold buffers and repair there moved cells up to
  606 um at the tree and 705 um at global route, which undid the repair (-0.47 to -9.10 ns, run r11).
  The SRAM rows end 360 um short of the east core edge, so they can move east to widen the row ends;
  the tile places its feed pins under the bank SRAMs, so that means a new tile floorplan and route.
- Top clock tree: skew 1.25 ns over the block's registers, mostly inside the clock gates' tree;
  port register skew in shift and clock pin slew fail at sign-off. SRAM clocks now reach an earlier
  tree buffer, which took the hold buffers from 1,609 to 1,418, but six of them come up to 1.22 ns
  ahead of the block's mean (limit 0.5 ns; run r13: up to 1.0 ns after it) (run r14).
- Top routing: 4,728 global route overflow (run r14), and the detailed route is bounded at its
  second iteration, so DRC (3,305 errors), LVS, antenna and the routing check fail on its shorts.
- The top's own checks on run r14: flat timing (func slow setup -8.17 ns, hold -0.48 ns), clock
  arrival across the levels and the floorplan check (utilization 0.748 after repair) fail; the scan
  shift simulation passes.
- Surviving mutants (verification plan, section Surviving mutants): of the six survivors, the lost
  reset of `s1_valid` is now caught by a reset pulse in test mode (tile run `+test=pulse`, top
  resets run), and the lost resets of `pass_u`, `pass_v` and the hit used marks and one bit of the
  table read wait count are proven equivalent at their modules' ports (`make mutant-proofs`).
  `previous_valid` set by a start still survives: it is equivalent only under the interface's feed
  rules, which no proof assumes yet.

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
