# Akaroa-XS

Akaroa-XS is the three-view crossing solver of a liquid-argon TPC trigger. For one readout region
(256 U, 256 V and 512 collection channels) it takes hits on three 32-bit AXI4-Stream inputs, finds
for every collection hit a pair of U and V wire segments whose coordinates add up to the sum
expected at that wire, assigns crossings greedily, and sends one 64-bit record per crossing. It is
built in IHP SG13G2 for 140 MHz as two hardened levels: four identical tiles `akaroa_tile`, which do
the compare and the assignment, and the top `akaroa_xs` with the hit intake, ten SRAMs, the slice
sequencer, the record merger and the APB registers.

![Top level after a first, bounded detailed route (run r08): tiles and SRAMs grey, top logic by unit](doc/img/akaroa_xs_r08_routed.png)

## Status

The design is not signed off. Both levels have been built from RTL to GDS and judged by a full
`signoff run`. The tile routes clean and passes 25 of its 28 checks (run r07). The top has a first
GDS from a detailed route bounded at its first iteration, with the tree's skew, hold and routing far
from clean (run r08). The tile's RTL is frozen at commit 47f80ae; the top's is not yet.

| target | specification | measured | from |
|---|---|---|---|
| clock at the slow corner | 7.14 ns | tile -0.020 ns at one endpoint (sign-off, maximum RC); top -7.81 ns (sign-off, 856 endpoints) | runs r07, r08 |
| hold | met at every corner | tile +0.038 ns; top -1.30 ns slow, -0.50 ns fast (sign-off) | runs r07, r08 |
| clock tree | fanout 8 at most | tile skew 0.30 ns slow, 0.13 ns fast, insertion 1.19 ns mean; top skew 1.09 ns slow, insertion 2.71 ns mean (flow, nominal RC) | runs r07, r08 |
| assignment loop | meets setup, no exception | met at sign-off: the one tile endpoint that misses (-0.020 ns) is a compare array register, s3_candidate[157] | run r07 |
| slice interval | 280 cycles or less | 278 | top bench, workload |
| input stall cycles | 0 | 0 | top bench, workload |
| dropped hits in the workload | 0 | 0 | top bench, workload |
| record latency | 6 cycles or less | 6 | tile bench, latency |
| tile utilization | 54% | 54.0% placed, 66.5% routed | runs r03, r07 |
| top utilization (free of macros and halos) | 56% | 56.0% placed, 76.7% routed (over the 70% that the floorplan check allows) | run r08 |
| top outline | 2:1 | 3577.92 x 1787.94 um, 6.397 mm2 | run r08 |
| channels between tiles | 30 um at most | 29.76 and 29.82 um | run r08 |
| cells per tile | about 18,000 | 30,279 synthesized at L = 16 | run r07 |
| top's own cells | about 13,000 | 18,764 synthesized | run r08 |
| global routing | no overflow | tile 101 (Metal3), top 16,714 | runs r07, r08 |
| detailed routing | no violation | tile 0, 4 antenna nets; top 31,969 after one bounded iteration, 5 antenna nets | runs r07, r08 |
| static IR drop | 1.5% per level | tile and top pass sign-off's ir check | runs r07, r08 |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF FAIL with 3 misses (antenna, slack, electrical); top SIGNOFF FAIL, see runs/r08 | runs r07, r08 |

Bench figures come from commit 47f80ae, the layout figures from the runs named, whose records are in
runs/. CI (`make ci`) passed on commit bc5eb0c in 17.5 minutes (later commits change only documents, run records and the pending list), with mutants caught (tile 30 of 30
and 19 of 20 in control logic, top 28 of 30 and 17 of 20) and coverage of both benches at tile 100%
of lines and 99.2% of branches, top 98.5% and 98.0%.

Closed: the tile's routing (no router or DRC violation, LVS clean, 25 sign-off checks passing), the
scan shift simulation through every chain of the routed netlists of both levels, the four-state
reset run on the RTL of both levels, and the floorplan check on the routed tile.

Open items (each miss of a sign-off check stands in signoff/pending with its figure):

- Tile: 4 antenna nets (ratio up to 219 against 200), setup -0.020 ns at one endpoint with maximum
  RC, two pins over 300 fF. An ECO round on the routed database stopped on DRT-1010 (run r07).
- Top clock tree: skew 1.1 to 1.2 ns at the slow corner between gated and free branches, the tiles'
  registers 0.41 ns after the top's (limit 50 ps) and the SRAM clocks up to 1.5 ns off the block mean
  (limit 500 ps), from `make hierarchy-clocks`. Hold misses follow from it.
- Top timing: setup repair strung chains of up to 45 buffers on single nets, and repair at global
  route was switched off for run r08; the worst paths at sign-off run through the routing detours.
- Top routing: 16,714 global route overflow, and the detailed route was bounded at its first
  iteration, so DRC, LVS and the routing check fail on its shorts.
- The top's rtl check: 129 registers' next states not matched, starting at registers that synthesis
  renamed (``keeping_q`` came out as ``keeping_d_reg``); the gate-level bench passes on the same
  netlist.
- Flat timing across the levels (`make flat-timing`) fails on the top's slack.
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
pdn, global, stitch, repair, place, cts, route, final). The tile's abstract is written from its
final database, or from its placement with `TILE_ABSTRACT_STAGE=placed`, which the top's placement
runs used. `make signoff` builds both levels to GDS, runs the sign-off command on the tile and then
the top, and the project's own checks with their fault runs: the floorplan check, the scan shift
simulation (`make scan-sim`), the four-state reset run (`make reset-x`), flat timing across the
levels (`make flat-timing`) and the clock arrival across the levels (`make hierarchy-clocks`).
A bounded detailed route is asked for with `ROUTE_ITERATIONS=N` (the router's last iteration); the
top of run r08 was routed with `ROUTE_ITERATIONS=0`. Build output goes to build/.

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
