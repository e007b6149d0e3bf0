Top clock tree by span and route layers, on run r18's placement
================================================================

Side runs of the top's tree stage (``flow/cts.tcl``) and global route stage
(``flow/route_global.tcl``, or the router alone) at 4 threads, each in a folder of its own, on the
placed database of run r18 (commit b159d73, tile of run r16), so that only the tree and the route
settings change. They decided commits 0b1da06, f90b9a8 and 8cb6e51. Run r22 repeats the whole top
on 8cb6e51 from synthesis; its placement came out bit for bit as run r18's.

What run r18 showed
-------------------

* Leaf nets. The plan grouped a gate's or a region's registers by count alone, in eights, so that
  where registers are sparse a leaf net ran far: 110 of 972 leaf nets were wider than 150 um or
  taller than 100 um, and some crossed a tile row. One leaf of the collection writer drove registers
  in the channel and in the north feed band, 0.36 pF, with a 0.52 ns edge. Such leaves made the
  clock pin slew (623 ps) and, once balancing lifted them, the early capture clock of the worst path
  (``p4_hit_q`` to ``hit_count_q``, -1.24 ns at global route).
* Tile rows. Halving along the longer side split north from south low in the tree, so that 19 clock
  nets crossed a tile row, each through a Metal4 corridor.
* Global route. 1,296 of the 1,436 overflowing cells had no vertical capacity at all: they lie over
  the tiles' edges, where the router took wires up to Metal5 over a tile to run east-west and paid
  for the climb through the tile's Metal2 and Metal4 obstructions. The bands and the channel were out
  of east-west room with Metal3 kept back by 0.4.

Tree
----

The plan now halves a leaf group again until it is no wider or taller than 100 um, splits any set
of loads or tree inputs that has a gap of over 300 um in y (a tile row) there first, builds a
shallower half with one chain over its top, and pads early elements along the tree: each tree buffer
takes as many pads as the least lead of all the elements below it allows, from the top down.

.. list-table::
   :header-rows: 1

   * - tree stage, r18 placement
     - r18
     - first try
     - chains on top
     - shared pads (kept)
   * - setup at slow after the tree and repair
     - -1.57 ns
     - -8.80 ns
     - -3.41 ns
     - -1.58 ns
   * - largest legalization move after the tree
     - 352 um
     - 752 um
     - 652 um
     - 396 um
   * - pad buffers in the west, level buffers
     - 611, 588
     - not counted, 1,321
     - 1,670, 839
     - not counted
   * - clock skew at slow and fast
     - 1.205, 0.740 ns (global route)
     - 0.465, 0.248 ns
     - 0.389, 0.251 ns
     - 0.436 ns at slow
   * - clock pin slew, worst
     - 623 ps
     - 126 ps
     - 129 ps
     - 129 ps
   * - hold buffers
     - 620
     - 369
     - 308
     - 360

The first try padded each early element alone and put a chain under every load of a shallower
half: 1,700 pads and 1,321 level buffers, most of them among the expanders, whose legalization then
moved logic up to 752 um away (a nand2_1 driving 0.13 pF with a 1.9 ns edge on the worst path).
A third run stopped with EST-0104 when the SRAM taps' pads went in after a rewiring without new
parasitics; the pads now come after the moves.

SRAM taps and the test clock are now checked by their measured arrival after they hang, for up
to four rounds: a late pin moves to the latest tree buffer that still brings it in, an early one
gets pads. The SRAM clocks came at 3.05 to 3.23 ns against a register mean of 3.52 ns after the
tree, and 2.89 to 3.27 ns at global route (r18 there: 2.77 to 3.33 ns against 3.34 ns); the test clock
mux may now reach 600 um for an early tap.

Global route
------------

.. list-table::
   :header-rows: 1

   * - global route
     - overflow (Metal4)
     - setup at slow
   * - r18 tree, Metal3 0.4 (r18)
     - 1,488 (1,322)
     - -1.24 ns
   * - r18 tree, Metal3 0.2
     - 909 (814)
     - -1.25 ns
   * - r18 tree, Metal3 0.05
     - 504 (451)
     - -1.32 ns
   * - r18 tree, Metal3 0.05 by region east of the maps (set_global_routing_region_adjustment)
     - 1,821 (1,608); Metal3 reported with 12,978,945 tracks
     - -1.05 ns
   * - new tree, Metal3 0.1
     - 468 (404)
     - -0.27 ns
   * - new tree, Metal3 0.1, 40 congestion rounds (25 minutes)
     - 90 (82)
     - -2.18 ns
   * - new tree, Metal3 0.1, Metal4 0.0 (kept)
     - 253 (227)
     - -0.32 ns

Setups here are before repair. With the new tree and Metal3 at 0.1, one round of repair at global
route at a 0.3 ns margin took setup to +0.011 ns and hold at slow to +0.062 ns (11 buffers, 65
cells sized up, 50 hold buffers); at a 0.1 ns margin, +0.015 ns with 86 hold buffers. The router's
region adjustment was not used, since it gave Metal3 a hundredfold capacity. The placer keeps
Metal3 at 0.4 (``place_layer_adjustments``): a full top run (trial T5) that placed with 0.1 and
built the tree of the third column reached -5.52 ns after the tree and 35,566 overflows at global
route, and was stopped there.
