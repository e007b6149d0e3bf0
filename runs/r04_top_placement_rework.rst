Top, placement rework
=====================

We reran the top placement with a new SRAM order, fences for the expanders and a global router
that sees Metal5 over the macros. Four runs led to it (A to E below). The outline was derived
again from the current syntheses: die 3576.96 x 1787.94 um (2.001 to 1), core 3556.80 x 1765.26 um,
tiles 1657.92 x 706.86 um, bands of 32.0 um between the SRAM rows and the tiles, a 170.6 um west
strip and a 40.3 um east strip. The top's own logic is 496,612 um2 with scan and ties, 56.0% of the
887,392 um2 free of macros and halos.

Causes
------

* The global router closes its top layer over any macro whose obstructions reach the layer below.
  The tiles and SRAMs obstruct Metal1 to Metal4, so with signals up to Metal5 no wire could cross a
  tile or an SRAM row on any layer, and every east-west net was forced into the 30 um bands. A
  small test (one net across one tile) routed around the tile with Metal2 to Metal5 and straight
  over it on Metal5 once TopMetal1 was in the router's range.
* The two expanders are 158,000 and 159,000 um2, 64% of the top's logic. They did not fit the
  200 um west strip, and the placer put half of each at the far east ends of the SRAM rows, 3 mm
  away. The worst path of the first placement ran between the two halves of the U expander.
* North-south wires can only use the west strip, the channel between the tile columns and the
  east strip. Before repair, 713 to 725 nets cross the channel between the tile rows, against about
  590 vertical tracks (west strip 415, channel 75, east strip 100, with the flow's adjustments).
* Each bank's read data fans out to two tiles 1.68 mm apart. At the tile boundary 275 nets run
  along the north band (96 read data, 20 feed controls, the write buses and the sequencer's
  starts), against 135 tracks in the band and its SRAM halo on Metal3 and Metal5.

Fixes
-----

* TopMetal1 joins the global router's range with no capacity, so that Metal5 counts over the
  tiles and SRAMs while signals still stop at Metal5.
* The channel map stands west of each bank and the geometry half east of it, beside the
  collection buffer. The row end west of the map grows from 196 um to 693 um.
* Each expander and its hit intake are seeded into a fence (west strip, row end and the band
  under the map) between two global placements, since the placer takes no region beside macros.
  Collection hits enter between the fences.
* APB pins move to the south-east, the tiles' scan pins split between the south-west and the gap
  beside the clock, and the placer sees the ports (timing-driven and routability-driven modes on).
* The tile's record pins move to the south end of its west and east edges, beside the channel
  between the tile rows, where the merger waits.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (Metal2 / 3 / 4 / 5)
     - WNS / TNS after detailed placement (ns)
     - at global route (ns)
     - wire (m)
   * - r02
     - first placement
     - 360,604 (125,162 / 162,666 / 49,891 / 22,885)
     - -3.40 / -175
     - not run
     - 7.68
   * - A
     - Metal5 over macros, map west and geometry east, density 0.72
     - 90,241 (1,670 / 5,886 / 63,263 / 19,422)
     - -2.23 / -57.4
     - not run
     - 8.06
   * - B
     - expander fences, pins
     - 94,903 (2,030 / 10,263 / 58,475 / 24,135)
     - -1.38 / -7.49
     - -14.24 / -659
     - 7.78
   * - C
     - feeder fences in the bands, strays moved in
     - legalization failed on 187 cells (DPL-0036)
     -
     -
     -
   * - D
     - record pins at the channel, no feeder fences
     - 69,068 (653 / 3,932 / 49,217 / 15,266)
     - +0.06 / 0
     - -10.95 / -474
     - 7.14
   * - E
     - feeder fences with spread strays
     - legalization after repair failed (DPL-0036)
     -
     -
     -

Run D passes the floorplan check (utilization 0.617 after repair, channels 29.76 and 29.82 um,
outline 2.001 to 1). It took 15.5 minutes for the top after the tile, of which the global route
took 8.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          101419         61995           61.13%             1 /  4 / 653
   Metal3          181355        135673           74.81%            14 /  2 / 3932
   Metal4          253808        161846           63.77%             1 / 16 / 49217
   Metal5          784804        451048           57.47%            11 /  2 / 15266
   Total          1321386        810562           61.34%            27 / 24 / 69068

The remaining overflow is vertical, over the tiles, where the router puts the north-south nets
that the strips cannot take. The bank feeders straddle the channel between the tile rows (202 of
the 725 crossing nets), because each feeder takes the write buses of both rows' expanders. Setup
at global route follows the detours and is not yet a useful figure.

The flow of the commit that adds this record is run D. Built again from a clean folder, it gives
the same overflow on every layer and the same slack.

Where the overflow stands
-------------------------

Summing the overflow of the congested gcells in congestion.rpt by zone gives the picture below.
Most of it lies over the tiles, where the router has no vertical capacity at all and about six
horizontal Metal5 tracks a gcell.

.. list-table::
   :header-rows: 1

   * - zone
     - vertical
     - horizontal
   * - over the north tiles
     - 8,902
     - 6,635
   * - over the south tiles
     - 6,904
     - 1,779
   * - SRAM rows and bands, north
     - 729
     - 3,029
   * - SRAM rows and bands, south
     - 351
     - 2,208
   * - channel between the tile rows
     - 131
     - 482

Apart from repair buffer nets, the nets most often met in those gcells are the geometry read data
(``geo_low_word``, from the SRAM east of bank A to the collection writer in the west), the write
buses of the expanders and the collection writer into both banks, the merger's record data, and
the slice headers. The placer also puts feeder registers into the channel between the tile rows,
whose loads in the bands can only be reached through the channel between the tile columns.

Not reached: the goal of no overflow and -0.36 ns at global route. Not run: clock tree, routing,
hold (-0.61 ns after detailed placement with ideal clocks, before any hold repair).
