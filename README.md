# Akaroa-XS

Akaroa-XS is the three-view crossing solver of a liquid-argon TPC trigger. For one readout region
(256 U, 256 V and 512 collection channels) it takes hits on three 32-bit AXI4-Stream inputs, finds
for every collection hit a pair of U and V wire segments whose coordinates add up to the sum
expected at that wire, assigns crossings greedily, and sends one 64-bit record per crossing. It is
built in IHP SG13G2 for 140 MHz as two hardened levels: four identical tiles `akaroa_tile`, which do
the compare and the assignment, and the top `akaroa_xs` with the hit intake, ten SRAMs, the slice
sequencer, the record merger and the APB registers.

![Top level after a detailed route bounded at its second iteration (run r10): tiles and SRAMs grey, top logic by unit](doc/img/akaroa_xs_r10_routed.png)

## Status

The design is not signed off. Both levels have been built from RTL to GDS and judged by a full
`signoff run`. The tile's route was mended by an ECO on its routed database (run r09): antenna, capacitance, DRC,
LVS and IR pass, and setup misses by 0.229 ns at 4 of 12,288 endpoints (25 of 28 checks pass).
The top has a GDS from a detailed route bounded at its second iteration, with global route overflow
down from 16,714 to 5,706 and its rtl check passing, but timing, routing and the clock tree still far
from clean (run r10). The tile's RTL is frozen at commit 47f80ae; the top's is not yet.

| target | specification | measured | from |
|---|---|---|---|
| clock at the slow corner | 7.14 ns | tile -0.229 ns at 4 endpoints (sign-off, maximum RC); top -9.09 ns (sign-off, 593 endpoints, bounded route) | runs r09, r10 |
| hold | met at every corner | tile +0.055 ns (fast); top -0.86 ns slow (sign-off, 102 endpoints) | runs r09, r10 |
| clock tree | fanout 8 at most | tile skew 0.30 ns slow, insertion 1.19 ns mean (run r07, same tree); top skew 1.49 ns slow, insertion 4.18 ns mean (flow, nominal extraction) | runs r07, r10 |
| assignment loop | meets setup, no exception | met at sign-off: the four tile endpoints that miss are compare array registers (s3_candidate) | run r09 |
| slice interval | 280 cycles or less | 278 | top bench, workload |
| input stall cycles | 0 | 0 | top bench, workload |
| dropped hits in the workload | 0 | 0 | top bench, workload |
| record latency | 6 cycles or less | 6 | tile bench, latency |
| tile utilization | 54% | 54.0% placed, 66.5% routed | runs r03, r07 |
| top utilization (free of macros and halos) | 56% | 56.0% placed; 76.7% routed in run r08 (over the 70% that the floorplan check allows), not measured on run r10 | runs r08, r10 |
| top outline | 2:1 | 3577.92 x 1787.94 um, 6.397 mm2 | run r08 |
| channels between tiles | 30 um at most | 29.76 and 29.82 um | run r08 |
| cells per tile | about 18,000 | 30,279 synthesized at L = 16 | run r07 |
| top's own cells | about 13,000 | 18,688 synthesized | run r10 |
| global routing | no overflow | tile 101 (Metal3); top 5,706 | runs r07, r10 |
| detailed routing | no violation | tile 0, no antenna net; top 14,581 after two bounded iterations, 204 antenna nets | runs r09, r10 |
| static IR drop | 1.5% per level | tile and top pass sign-off's ir check | runs r09, r10 |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF FAIL: slack open, antenna and electrical failing only on the pending rows that were removed after the run started (both pass in an `--only antenna,electrical` run); top SIGNOFF FAIL, see runs/r10 | runs r09, r10 |

Bench figures come from commit 47f80ae (the top's synthesis setting changed since, its benches did
not), the layout figures from the runs named, whose records are in runs/; runs r09 and r10 were
made with the flow of commit adffeaa. CI (`make ci`) passed on commit adffeaa in 17.6 minutes (later commits change only documents, run
records and the sign-off figures), with mutants caught (tile 30 of
30 and 19 of 20 in control logic, top 28 of 30 and 17 of 20) and coverage of both benches at tile
100% of lines and 99.2% of branches, top 98.5% and 98.0%.

Closed: the tile's routing (no router or DRC violation, no antenna net, LVS clean), the top's rtl
check, the scan shift simulation through every chain of the routed netlists of both levels (run
r08), the four-state reset run on the RTL of both levels, and the floorplan check on the routed tile
(run r08's checks).

Open items (each miss of a sign-off check stands in signoff/pending with its figure):

- Tile: setup -0.229 ns at 4 compare array endpoints at sign-off (maximum RC). The ECO repaired the
  endpoint that run r07 missed, and the route of the changed nets moved others; a second ECO round
  crashed in `repair_timing` (run r09).
- Top clock tree: skew 1.4 to 1.5 ns at the slow corner, now inside the clock gates' tree; port
  register skew and clock pin slew fail at sign-off. The project's own clock arrival and flat timing
  checks were last run on run r08 and failed there.
- Top timing: setup -9.09 ns at sign-off on the bounded route's detours; no timing repair at global
  route yet.
- Top routing: 5,706 global route overflow, and the detailed route was bounded at its second
  iteration, so DRC (3,094 errors), LVS, antenna and the routing check fail on its shorts.
- The flow's final timing reports before run r09 were made without wire parasitics, which
  corrects the flow figures of runs r06 to r08 (runs/runs.rst says so beside them).
- Surviving mutants: the verification plan (section Faults that no port shows) gives the reasoning
  why the six survivors (lost resets of `pass_u`, `pass_v`, the hit used marks and `s1_valid`,
  `previous_valid` set by a start, one bit of the table read wait count) change no output.

## Use

The test command, which CI runs:

    make ci

It runs the model's unit tests, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the
tile through global placement with the floorplan check, `signoff run --early` on the placed tile
and the top's netlist, and the floorplan check on a database with known faults, which must fail.

Other targets: `make tile-STAGE` and `make top-STAGE` stop after a stage (synth, floorplan, scan,
pdn, global, stitch, repair, place, cts, route, eco, final). The tile's abstract is written from its
final database, or from its placement with `TILE_ABSTRACT_STAGE=placed`, which the top's placement
runs used. `make signoff` builds both levels to GDS, runs the sign-off command on the tile and then
the top, and the project's own checks with their fault runs: the floorplan check, the scan shift
simulation (`make scan-sim`), the four-state reset run (`make reset-x`), flat timing across the
levels (`make flat-timing`) and the clock arrival across the levels (`make hierarchy-clocks`).
A bounded detailed route is asked for with `ROUTE_ITERATIONS=N` (the router's last iteration, both
levels) or `TOP_ROUTE_ITERATIONS=N` (the top only). The top's route is bounded at its second iteration
by default (`TOP_ROUTE_ITERATIONS=1`, as in run r10) while its global route overflows, which also skips
its antenna round; `TOP_ROUTE_ITERATIONS=` runs it to the router's end. The eco
stage mends the last design rule and setup misses on the routed database from its extraction at the
maximum capacitance, and routes the changed nets again with up to three antenna rounds; a level whose
route is not clean yet passes its database through (`route_eco 0`, the top). Build output goes to
build/.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog: the package, wrappers (rtl/lib), the tile (rtl/tile) and the top (rtl/top) |
| tb/ | the self-checking benches of both levels |
| model/ | the bit-exact reference model and the case generator |
| tests/ | the model's unit tests and the generated cases |
| constraints/ | SDC per level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the floorplan check and the layout picture |
| designs/, signoff/ | sign-off configurations and the specification's limits |
| doc/ | specification, interface, design review, verification plan, integration notes |
| runs/ | the table of runs and a record of each |
