# Akaroa-XS

Akaroa-XS is the three-view crossing solver of a liquid-argon TPC trigger. For one readout region
(256 U, 256 V and 512 collection channels) it takes hits on three 32-bit AXI4-Stream inputs, finds
for every collection hit a pair of U and V wire segments whose coordinates add up to the sum
expected at that wire, assigns crossings greedily, and sends one 64-bit record per crossing. It is
built in IHP SG13G2 for 140 MHz as two hardened levels: four identical tiles `akaroa_tile`, which do
the compare and the assignment, and the top `akaroa_xs` with the hit intake, ten SRAMs, the slice
sequencer, the record merger and the APB registers.

![Top level after detailed placement (run r04): tiles grey, SRAM rows north and south, top logic by unit](doc/img/akaroa_xs_r04_placed.png)

## Status

The design is not signed off. RTL, benches, constraints and the flow exist for both levels at full
size. The tile has been taken through the clock tree, global and detailed routing to a first GDS,
with 1,549 routing violations left by a route bounded at five iterations (run r06). The top stops
after placement, since its global route still overflows (run r05).

| target | specification | measured | from |
|---|---|---|---|
| clock at the slow corner | 7.14 ns | tile +0.041 ns after the clock tree, -1.92 ns at global route; top +0.06 ns placed, before the clock tree (-11.02 ns with global-route parasitics) | runs r06, r05 |
| hold at the fast corner | met | tile +0.022 ns after the clock tree | run r06 |
| clock tree of the tile | fanout 8 at most | skew 0.310 ns slow, 0.189 ns fast; insertion 1.75 ns mean at slow | run r06 |
| assignment loop | meets setup, no exception | +0.335 ns (placed tile, global-route parasitics) | run r03 |
| slice interval | 280 cycles or less | 278 | top bench, workload |
| input stall cycles | 0 | 0 | top bench, workload |
| dropped hits in the workload | 0 | 0 | top bench, workload |
| record latency | 6 cycles or less | 6 | tile bench, latency |
| tile utilization | 54% | 54.0% placed, 59.3% after repair | run r03 |
| top utilization (free of macros and halos) | 56% | 56.0% placed, 61.7% after repair | run r04 |
| top outline | 2:1 | 3576.96 x 1787.94 um | run r04 |
| channels between tiles | 30 um at most | 29.76 and 29.82 um | run r04 |
| cells per tile | about 18,000 | 30,227 at L = 16 | run r01 |
| top's own cells | about 13,000 | 18,627 | run r04 |
| global routing | no overflow | tile 0 after the clock tree, top 45,893 | runs r06, r05 |
| detailed routing | no violation | tile 1,549 after five router iterations (bounded), 74 antenna violations | run r06 |
| static IR drop | 1.5% per level | not run | |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF FAIL: 12 checks pass, routing, antenna, DRC (237), LVS (94 shorts) and structure open, timing and power checks could not read the parasitics; top not run | run r06 |

Bench figures come from commit 6eeac82, the layout figures from the runs named, whose records are in
runs/. CI (`make ci`) passed on commit 7f77f80 in 17.9 minutes (and on 3401853 in 18.5), with mutants caught: tile 30 of 30
and 19 of 20 in control logic, top 28 of 30 and 17 of 20, and coverage of both benches at tile 100%
of lines and 99.2% of branches, top 98.5% and 98.0%. The top's ten bench runs took 40.1 s together
in that run, on a machine shared with routing jobs, against a budget of 40 s (about 29 s on a quiet
machine).

Open items:

- Routing congestion of the top (run r05): 45,893 overflow at global route, mostly vertical over
  the tiles, which leaves setup at -11.02 ns with global-route parasitics. The outline gives about
  565 vertical tracks across each tile row against about 740 needed; a wider east strip and taller
  bands, or fewer nets across the die, are needed (run r05).
- Detailed routing of the tile (run r06): 1,549 violations and 74 antenna violations after a route
  bounded at five iterations, mostly Metal2 in the compare array, and -1.92 ns at global route on
  the record FIFO's clock gate enables. The tile's GDS and sign-off run come from that route.
- The top's clock tree, routing and GDS, the tile's clean abstract, IR drop, DRC and LVS of both
  levels, and the full `signoff run` of the top. RTL freeze is not declared.
- Flat timing and the clock arrival across the levels (`make flat-timing`, `make
  hierarchy-clocks`) have only run on development inputs; they need the final netlists and
  parasitics of both levels. The scan shift simulation passes on the stitched databases of both
  levels and the four-state reset run on the RTL of both.
- Surviving mutants: the top's slot tag fault is now caught; the verification plan (section Faults
  that no port shows) gives the reasoning why the six others (lost resets of `pass_u`, `pass_v`,
  the hit used marks and `s1_valid`, `previous_valid` set by a start, one bit of the table read wait
  count) change no output.
- Open sign-off items stand in signoff/pending with their figures.

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off, which
judges every level), Yosys with `read_slang`, OpenROAD with its flow scripts' IHP SG13G2 platform in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Icarus Verilog, Python 3 with pytest,
and KLayout's Python module for the layout pictures.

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
Build output goes to build/.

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
