Top, router capacity and the limit of the outline
=================================================

Run r04 left 69,068 overflow at the top's global route. This round reads where the router's
capacity goes and how much north-south wiring the outline can carry. The placement is that of run
r04, unchanged.

Causes
------

* With TopMetal1 in the router's range (so that Metal5 counts over the macros), the router spaces
  Metal5 wires at the pitch of a TopVia1 landing, 0.62 um against the 0.42 um tracks. That is 11
  wires in a 7.2 um gcell in place of 17, and the layer adjustment of 0.15 cut it again. Most of
  run r04's horizontal overflow over the tiles came from that double cut.
* North-south wires can cross a tile row only in the west strip, the channel between the tile
  columns and the east strip, about 565 vertical tracks in all (400, 70 and 95). A short global
  route used 347, 65 and 79 of them and put about 247 more over the tiles, where there is none.
  The west strip is about 84% full of cells, mostly the expanders.
* The bands between the SRAM rows and the tiles are full (north band about 41 Metal3 and 88 Metal5
  wires against 50 and 64), so wires step onto Metal5 over the tiles, and each step back needs a
  vertical edge over a tile. The vertical overflow peaks along the tile edges for that reason.

We also tried keeping each unit in a home area (bank feeders in their own band, expanders and the
collection writer seeded), blocking the channels during global placement and buffering every
crossing net into a corridor (448 nets). The buffers stayed in the corridors but the router still
spilled over the tiles, and the stretched paths (sequencer to collection writer, table read-back
through the APB mux) missed setup by 3.6 to 6 ns after detailed placement. None of these is kept.

Fixes
-----

* No layer adjustment on Metal5.
* Metal2 keeps half its tracks (adjustment 0.5 in place of 0.65), since it is half of the vertical
  layers in the strips and the channel.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (Metal2 / 3 / 4 / 5)
     - WNS after detailed placement (ns)
     - WNS / TNS at global route (ns)
   * - r04
     - placement rework
     - 69,068 (653 / 3,932 / 49,217 / 15,266)
     - +0.06
     - -10.95 / -474
   * - r05
     - Metal5 0, Metal2 0.5
     - 45,893 (291 / 587 / 40,418 / 4,597)
     - +0.06
     - -11.02 / -622

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          146538         77074           52.60%             1 /  3 / 291
   Metal3          181355        126920           69.98%            11 /  1 / 587
   Metal4          253808        136889           53.93%             1 / 10 / 40418
   Metal5         1004523        478712           47.66%             9 /  2 / 4597
   Total          1586224        819595           51.67%            22 / 16 / 45893

The top took 17 minutes after the tile, 12 of them in the global route. Setup at global route
still follows the detours around the overflow and is not a useful figure.

What remains
------------

The remaining overflow is a shortfall of about 175 vertical tracks per tile row and about 15
horizontal tracks per band, which no placement of the current outline removes. Two changes would
close it, both outside this round: a wider east strip (about 120 um in place of 40) with bands of
about 50 um, which moves the derived outline and the tile's size, and fewer nets across the die
(each bank feeder takes all three write buses, and synthesis merges the two feeders' write-stage
and slice-header registers, so about 150 write and header nets and about 100 table read-back and
geometry nets cross both tile rows). Not run: clock tree, detailed routing, hold.
