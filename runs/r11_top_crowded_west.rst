Top, repair against a crowded west
==================================

This run rebuilds the top from its RTL with the tile views of run r12 before its second ECO round
(the ECO of run r09 on the route of run r07), through global route. It tests two changes at the
clock tree and one round of timing repair at global route. The detailed route was stopped, since
timing at global route had not converged.

Causes
------

We traced the setup loss of run r10 from -0.48 ns after the repair at the tree to -4.31 ns at the
end of that stage. The probes loaded the tree stage's database and timed it after each step
(placement parasitics):

.. code-block:: text

   after setup repair                    -0.481 ns   hold slow -1.546, fast -0.855
   after removing one chain (6 buffers)  -0.481 ns
   after hold repair (1,625 buffers)     -0.481 ns   hold slow +0.035, fast +0.030
   after legalization                    -4.595 ns   max displacement 555 um, HPWL +7%

A second probe that legalized the setup repair first (-0.547 ns, 106 um) lost the same at the
hold buffers (-4.239 ns, 557 um); a further setup repair and legalization left -2.375 ns. The cells
moved furthest came from the north-west corner (x 10 to 20 um) and went 550 um east.

* The west strip and the two row ends hold the expanders, the intakes and the sequencer. Global
  placement already leaves 47 to 64 bins of 50 um over 80% cell density there (up to 96%); after
  the tree and the hold buffers 136 bins are over 80%, and several over 100%. A cell added there
  finds room only hundreds of micrometres away, and the detailed placer moves whatever stands in
  the way.
* Of the 1,914 hold misses before repair, 400 were SRAM inputs. Their hold windows are 0.78 to
  1.08 ns at the slow corner, and the SRAMs were clocked 0.2 to 0.5 ns after the registers' mean,
  against a planned lead of 0.3 ns, because only tree leaves lay within 200 um of their clock pins.
  Another 660 were registers behind the hit queue entries' clock gates, clocked up to 0.64 ns
  after the free registers that feed them (fast corner).

Changes
-------

* An SRAM clock pin may reach a tree buffer up to 600 um away, and the lead is 450 ps (spec,
  Clock tree across the levels).
* Every repair at the tree legalized before the next one, in two rounds of setup and hold repair.
* One round of setup and hold repair at global route (``route_setup``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r10
     - r11
   * - SRAM clock arrivals against the target (slow, at the tree)
     - 4.15 to 4.64 ns for 3.94 ns
     - 3.46 to 4.35 ns for 3.72 ns
   * - hold buffers at the tree
     - 1,625
     - 1,506 and 4
   * - largest legalization move at the tree (setup repair, hold buffers)
     - 555 um (both at once)
     - 462 um, 606 um
   * - setup at slow after the tree (placement parasitics)
     - -4.31 ns
     - -4.92 ns
   * - global route overflow
     - 5,706
     - 4,535
   * - setup at slow at global route, before and after its repair round
     - -4.25 ns, no round
     - -3.97 ns, -9.10 ns

Run r13 built the top on the same tile views with the flow of run r10, and its global route
overflowed by 3,694: the lower overflow against run r10 comes from the tile's views, and the cells
that these changes added raised it again.

The repair at global route reached -0.47 ns, and the legalization of its 117 buffers and 533
resized cells moved cells up to 705 um (HPWL +10%), which left -9.10 ns on a path into the V
expander's queue (``write_row_q[1]`` to ``g_row[18].g_lane[0].u_gate``, a ``nor2_1`` driving
0.22 pF). The round is switched off again (``route_setup`` rounds 0).

The SRAM change cut the hold buffers by 7% and is kept. The two rounds at the tree ended 0.6 ns worse
than the single one of run r10, and are taken out again. Repair cannot converge while the west of
the top has no room: the next step is the floorplan, not the repair. The SRAM rows end 360 um before
the east edge of the core (``u_geo_lo`` and ``u_geo_hi`` end at x = 3208 um), so the rows can move
east to widen both row ends, and the expanders' fences can take the feed bands beside the map SRAMs.
The tile places its feed pins under the bank SRAMs (``bank_offset``, 220 um now), so moving the rows
means a new tile floorplan and route as well.

Not run here: detailed route, sign-off, and the project's own checks on this database.
