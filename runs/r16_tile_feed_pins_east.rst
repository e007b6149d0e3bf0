Tile with its feed pins moved east
==================================

The top's banks stand as far east over the tiles as the feed pins allow (run r15), so the tile was
floorplanned, routed and signed off again with the flow of commit 9c318e6 (``make tile-final
THREADS=8`` in a build folder of its own, 1 h 51 min on a loaded machine). Its RTL is unchanged
(47f80ae).

Change
------

The feed pin groups are 100 um wide (were 240 um) and the bank offset is 280 um (was 220 um), so the
U, V and collection groups stand at 636, 1,109 and 1,586 um from the tile's west edge (were 576, 1,049
and 1,526 um). The collection group ends 22 um inside the east edge. Everything else is as in run r12.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r16
   * - setup at slow, maximum RC, on the route before the ECO (flow)
     - not recorded
     - -0.162 ns
   * - global route overflow
     - 101 (run r07)
     - 400
   * - detailed route violations, antenna nets
     - 0, 0
     - 0, 0
   * - setup at slow, maximum RC, after the first ECO round's route (flow)
     - -0.121 ns
     - -0.044 ns
   * - cells resized by the second ECO round, setup after it (flow)
     - 1, +0.039 ns (maximum RC)
     - 1, -0.030 ns (nominal RC)
   * - sign-off setup at slow, maximum RC
     - +0.147 ns
     - +0.007 ns
   * - sign-off hold at fast
     - +0.055 ns
     - +0.045 ns
   * - wire length, power (sign-off)
     - 3.04 m, 41.0 mW
     - 3.18 m, 42.8 mW
   * - utilization after repair (floorplan check)
     - 66.6%
     - 66.7%
   * - scan shift simulation, 4 chains
     - passes
     - passes

The flow's last misses were feed register inputs (``c_word[7]_reg/D``, -0.044 ns at the maximum RC),
which sizing cannot mend, and the second ECO round resized one cell. Sign-off passes them with
7 ps to spare. The first sign-off run failed only its record check (power 42.8 mW against 41.0 mW,
wire length 3.18 m against 3.04 m, both moved by the new pins); the run with ``--record`` renewed the
figures.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   figures: setup_slack_ns=0.007412 hold_slack_ns=0.045223 power_mw=42.777 wire_length_um=3.1785e+06

Not run
-------

The flat timing and clock arrival checks across the levels, which need a routed top.
