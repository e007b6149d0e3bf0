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

The design is not signed off. RTL, benches, constraints and the flow through placement exist for
both levels at full size; clock tree, routing, GDS and the full `signoff run` are not done yet.

| target | specification | measured | from |
|---|---|---|---|
| clock at the slow corner | 7.14 ns | tile WNS +0.11 ns (placed, global-route parasitics), top +0.06 ns (placed, before the clock tree; -10.95 ns with global-route parasitics) | runs r03, r04 |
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
| global routing | no overflow | tile 0, top 45,893 | runs r03, r05 |
| static IR drop | 1.5% per level | not run | |
| sign-off | SIGNOFF PASS at both levels | not run | |

Bench figures come from commit 6eeac82, the layout figures from the runs named, whose records are in
runs/. CI (`make ci`) passed on commit 1266b12 in 19.4 minutes, with mutants caught: tile 30 of 30
and 19 of 20 in control logic, top 28 of 30 and 16 of 20, and coverage of both benches at tile 100%
of lines and 99.2% of branches, top 98.5% and 98.0%. The surviving mutants are open items.

Open items:

- Routing congestion of the top (run r05): 45,893 overflow at global route, mostly vertical over
  the tiles, which leaves setup at -11.02 ns with global-route parasitics. The outline gives about
  565 vertical tracks across each tile row against about 740 needed; a wider east strip and taller
  bands, or fewer nets across the die, are needed (run r05).
- Surviving mutants, which need sharper tests: in the tile a lost reset of `pass_v` in
  `akaroa_tile_control`; at the top lost resets of `used` in `akaroa_hit_used`, `pass_u` and
  `s1_valid` in a tile, `previous_valid` of the V segment links stuck at 1, a bit of the wait
  counter in `akaroa_control` and a slot tag compare in `akaroa_tile_control`.
- Clock trees, routing, antennas, fill, GDS, views for hand-off, IR drop, DRC and LVS.
- Flat timing across the levels. The scan shift simulation (`make scan-sim`) passes on the stitched
  databases of both levels and the four-state reset run (`make reset-x`) on the RTL of both; both
  run outside CI for now.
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

Other targets: `make tile` and `make top` build a level through placement and the tile's abstract;
`make tile-STAGE` and `make top-STAGE` stop after a stage (synth, floorplan, scan, pdn, global,
stitch, repair, place). Build output goes to build/.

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
