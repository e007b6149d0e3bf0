Akaroa-XS verification
======================

We verify Akaroa-XS with two self-checking testbenches, one for the tile ``akaroa_tile`` and one for
the top level ``akaroa_xs``. Both are written from the interface note and the specification, and
neither looks inside the design: every stimulus goes in at a port and every check is made at a port.
Expected results come from case files that the reference model writes (``model/make_cases.py``),
so the benches hold no copy of the algorithm.

Both benches are built by Verilator (``--binary --timing``) and run from the project root, once for
each run below, with ``+period_ns`` giving the ``clk`` period. A run passes when its last line is
``BENCH PASS``. Every failed check prints a line starting with ``BENCH FAIL`` with the time, the
``clk`` edge and the record or access concerned, and the run ends after 20 of them. A watchdog
ends a run that does not finish. Each run takes its random choices from its own generator, seeded
by ``+seed``, so a run repeats exactly on any simulator. ``+cases`` names another case file.

Both benches drive the inputs and read the outputs at the falling edge of the port's clock, and
judge the outputs read at one falling edge together with the inputs held since then, which is what
the design saw at the rising edge between. The kit's clock gate is modelled with a latch, and when
a bench drove its inputs on the rising edge itself, Verilator let gated flops in the tile take the
value of the next cycle. The resets are asynchronous and are applied at once, never within 0.25 ns
of a rising clock edge.

Tile bench
----------

``akaroa_tile_tb`` plays the top toward one tile:

* It starts each slice of the case file with ``slice_start`` and its header, only while
  ``slice_idle`` is high and only after the previous slice's ``slice_done``. ``cfg_tol`` and the
  header inputs carry random values in every other cycle.
* It answers every chunk request with exactly ``L`` words in lane order on the requested bank, after
  a delay and with idle cycles between words as the run sets. A request belongs to the slice started
  last. Lanes at or beyond the slice's segment count mostly get a copy of a real segment of the slice
  under another hit index, so a tile that used them would find crossings the case does not list.
  In half of the answers the first such lane carries the hit index of the last real segment, as a
  stale buffer word can, so a tile that linked the two would mark that hit used. The feed inputs
  carry random values while their valid is low.
* It sends the slice's collection words once, in index order, after the start.
* It offers older records on ``rec_in`` as a valid and ready source. They carry slice numbers that
  no slice of the case uses, and must come out of ``rec_out`` unchanged and in order.
* It drives ``rec_out_ready`` high, at random, or low for long stretches.

A record moves on ``rec_in`` or ``rec_out`` at a rising edge where valid and ready are both high,
as on an AXI4-Stream port. It checks that:

* every record of a case slice comes out in the expected order and equals the expected record,
  the end record last, and no record of a slice comes before its start or after its end record;
* every older record comes out unchanged and in order, and nothing else comes out;
* ``rec_out_valid`` stays high and ``rec_out_data`` stays unchanged until the record is taken;
* no chunk request comes without a slice in the tile, a tile never has more than one U request and
  two V requests outstanding, and no V request names bank 3;
* ``slice_idle`` is low in the cycle after ``slice_start``;
* ``slice_done`` comes once per slice, after the last word of every answer and after the last
  collection word;
* ``slice_idle``, ``slice_done``, both requests, ``rec_in_ready`` and ``rec_out_valid`` are low while
  ``rst_n`` is low and at the first two edges after it rises, which the tile's own synchronizer holds
  in reset, and ``slice_idle`` and ``rec_in_ready`` are high at the third edge after every reset.

Same-hit probes
^^^^^^^^^^^^^^^

The case ``tile_links`` tests the used marks of segments that carry the same hit. In each of its
slices one view (the view under test) holds one-, two- and three-segment hits with one segment every
8 coordinates, so a collection hit's expected sum names exactly one segment of it. The other view
holds single-segment hits with coordinate ``2b + 1`` in chunk ``b``, so the sum also names the one
pass in which the collection hit can cross, at either tolerance. Collection hits of face 1 never
cross and serve as gaps.

The generator takes a segment with one collection hit and then tests a segment up to two positions
away with a later one. A segment of the same hit must be refused, and a segment of another free hit
must be taken. It does this in the next cycle of the sweep and later, inside a chunk, across every
chunk edge and across pass boundaries, where the last collection hit of one pass and hit 0 of the
next meet in consecutive cycles. It replays the greedy order to count these events and keeps, of
several drawn slices, the one that adds most. The case's 234 slices cover 92% of the 2,162 events
(segment, distance, same hit or not, next cycle or later) of both views, every segment count from 1
to S with a crossing on the last segment, and a crossing for every collection hit index from 0 to 63.
The top's ``top_presetn`` stream holds slices made the same way, chosen by the events they add for
their own tile.

Top bench
---------

``akaroa_xs_tb`` runs ``clk`` at ``+period_ns`` (7.14 ns) and ``pclk`` at 20 ns with a start phase
taken from the seed, so the two clocks meet at changing offsets. Both resets are asserted at a random
moment and held for exactly the minimum low time of the interface note (``rst_n`` for
``max(16 clk, 4 pclk)`` and ``presetn`` for 4 ``pclk`` cycles).

After the power-up reset a run checks the registers (ID, CTRL read-back with unused bits, STATUS,
counters at zero, CLEAR reading 0, PSLVERR for writes to the read-only registers and at ten unused
addresses, table words read back as written). It then loads the tables over APB, reads back a sample, and writes TOL and RUN together.
Only the table entries that some hit of the stream reads are written. The others cannot change a
result, and loading takes most of the time of a run.

The bench drives the three hit streams at the cycles of the case file, with random TDATA and TLAST
while TVALID is low. It never waits on ``hit_*_tready`` but checks it. Whenever RUN is low and the
inputs are out of reset (while the tables load, and between clearing and setting RUN), it also sends
beats on every plane in half of the cycles: hits and trailers of the slice that the plane is in, so
the slice order holds. They must all be discarded without a trace in the records, the counters or
STATUS.IDLE. Records of the checked slices
are compared with the expected ones in order per slice, while records of different slices may
interleave freely. Records of other slices are checked only for the rules below. Once the stream has
ended, the counters are read and compared with the expected ones, and SLICES and CROSSINGS are
compared with the end records and crossing records seen on the port. CLEAR is then written and all
six counters must read 0.

Checks made throughout every run:

* ``hit_*_tready`` is high at every ``clk`` edge from the fourth after ``rst_n`` rises until
  ``rst_n`` falls, and low while ``rst_n`` is low and at the first two edges after it rises. The
  three edges allow for the two synchronizer stages and an output register.
* ``rec_tvalid`` is low while ``rst_n`` is low and at the first two edges after it rises,
  ``rec_tlast`` is high on every record, and a record that waits for ``rec_tready`` stays unchanged.
* No record of a slice comes after its end record.
* ``apb_pready`` and ``apb_pslverr`` are both high while ``presetn`` is low and up to the second
  ``pclk`` edge after it rises, and every access is answered within 256 ``pclk`` cycles.
* A table read ends with PSLVERR while RUN is set.

Control events
^^^^^^^^^^^^^^

A control event of the case file is taken once the beats before it have been sent. The cycles that
it takes are added to every later beat, so the gaps between beats stay as the case file gives them.

* Code 1 pulses ``rst_n``, starts a CTRL write in the first whole ``pclk`` cycle after ``rst_n``
  rises, writes every table entry again, and writes TOL and RUN. In the resets run every second
  code 1 pulses both resets together.
* Code 2 pulses ``presetn`` alongside the beats, which are not delayed. While ``presetn`` is low the
  bench writes CTRL, which must end at once with PSLVERR. In the first ``pclk`` cycle after the
  synchronizer releases it reads CTRL, which must end without error and hold RUN and TOL unchanged.
* Code 3 clears RUN and writes a table word with its own value in the next ``pclk`` cycle. The write
  must end with PSLVERR when a checked slice has closed on all three planes and its end record has
  not come out. The bench then polls STATUS until IDLE is set, writes the word again, which must
  succeed, reads it back and sets RUN.
* Code 4 clears RUN and sets it again with two CTRL writes in a row, with no beats in between. The
  cases give it only while nothing is in flight, so the planes arm again from the beats that follow.
* Code 5 holds ``rec_tready`` low until the next code 5, whatever the run's own pattern. The beats
  go on meanwhile.

The stream ends once every expected record has come out and no record has followed for 1,500
``clk`` cycles. The counters are read with RUN still set.

Runs
----

.. list-table:: Tile bench runs
   :header-rows: 1
   :widths: 24 16 30 30

   * - plusargs
     - case file
     - drive
     - covers
   * - ``+test=random +seed=1``, ``+test=random +seed=6``
     - ``tile_random``
     - answers after 0 to 6 cycles with idle cycles between words, collection gaps, older records
       at random, ``rec_out_ready`` high 70% of cycles
     - every slice size, empty views, slices without hits, wrapped hits across chunks
   * - ``+test=passes +seed=2``
     - ``tile_passes``
     - answers at once, no gaps, ``rec_out_ready`` high
     - R1 (crossings in the last two hits of a pass and the first two of the next, back-to-back
       pass boundaries), one-hit slices
   * - ``+test=full +seed=3``
     - ``tile_full``
     - short random delays, ``rec_out_ready`` high 85% of cycles
     - full slices of 16 passes, record bursts of up to 2L
   * - ``+test=latency +seed=4``
     - ``tile_latency``
     - answers at once, hits only after the first chunk pair is in, an older record offered in
       every cycle, ``rec_out_ready`` high
     - ``record_latency``, S5 (own records before west records)
   * - ``+test=stall +seed=5``
     - ``tile_full``
     - ``rec_out_ready`` low for 60 to 400 cycles at a time
     - R3, full record FIFO, sweep stalls, waiting records held unchanged
   * - ``+test=stall +seed=7 +cases=tests/cases/tile_random.hex``
     - ``tile_random``
     - as above
     - the same on slices of every size
   * - ``+test=reset +seed=8``, ``+test=reset +seed=9 +cases=tests/cases/tile_full.hex``
     - ``tile_random``, ``tile_full``
     - as the random run, with ``rst_n`` held low for 16 cycles at a random point of every third
       slice
     - the reset empties the tile: no record of a slice started before it comes out afterwards, no
       older record taken before it comes out, and the following slices are exact
   * - ``+test=links +seed=10``
     - ``tile_links``
     - answers after 0 or 1 cycles, no gaps, ``rec_out_ready`` high 95% of cycles
     - same-hit marks and links at every segment, in the next cycle of the sweep, across chunk edges
       and pass boundaries, the used state of positions at and beyond the segment count, and every
       collection hit index
   * - ``+test=random +seed=12 +cases=tests/cases/tile_links.hex``
     - ``tile_links``
     - as the random run
     - the same with links found only after their hit was taken, because the neighbouring chunk
       came later

.. list-table:: Top bench runs
   :header-rows: 1
   :widths: 24 16 60

   * - plusargs
     - case file
     - covers
   * - ``+test=workload +seed=1``
     - ``top_workload``
     - R2, R4, S1, S2: full slices every 280 cycles with segment bursts and aligned record bursts,
       ``rec_tready`` high; prints the three top figures
   * - ``+test=tol0 +seed=2``
     - ``top_tol0``
     - tolerance 0, pairs at distance 0, 1 and 2, ``rec_tready`` high 80% of cycles
   * - ``+test=stall +seed=3``
     - ``top_tol1``
     - R3 and tolerance 1 on the same stream: ``rec_tready`` low for 50 to 250 cycles at a time in
       mid-slice, results unchanged
   * - ``+test=overload +seed=4``
     - ``top_overload``
     - R6: a hit on every beat of every plane, exact drop counters, inputs ready throughout
   * - ``+test=overflow +seed=5``
     - ``top_overflow``
     - more than 64 collection hits, segments past the limit, unmapped channels, a smaller later hit
       that still fits; ``rec_tready`` random
   * - ``+test=random +seed=6``
     - ``top_random``
     - gaps, skipped slice numbers, lost trailers, late beats of an earlier slice, slice numbers
       wrapping from 2047 to 0; ``rec_tready`` random. Both resets cut the stream at a beat drawn
       between 30% and 70% of the case file, and the whole stream is then sent again and must give
       every record and counter as from power-up.
   * - ``+test=runclear +seed=8``
     - ``top_runclear``
     - R7, S3: table write right after RUN clears refused while slices are in flight, granted once
       IDLE is set, partly received slices dropped. RUN falls once with the collection plane a slice
       ahead of V and U and once with V and the collection plane ahead of U, across the wrap of slice
       numbers from 2047 to 0. RUN is then toggled (code 4) while all planes arm, after each has seen
       a hit, and while the collection plane keeps a slice and the others arm
   * - ``+test=presetn +seed=9``
     - ``top_presetn``
     - R7: ``presetn`` pulses in mid-traffic every 300 to 900 cycles, cutting background STATUS reads
       short, results unchanged, accesses during and right after each pulse. The slices are same-hit
       probes as in ``tile_links``, twelve for each tile, in tables of their own
   * - ``+test=resets +seed=11``
     - ``top_reset``
     - R5, S3, S6 and the reset rules: see below; ``rec_tready`` random
   * - ``+test=hold +seed=10``
     - ``top_hold``
     - both slice number slots of every tile: 24 light slices (3 to 6 crossings) with ``rec_tready``
       held low from before the start of slice 0 to after the start of slice 7, and again over
       slices 12 to 19, so each tile starts a slice while the records and end record of its previous
       slice wait in its FIFO. These must come out with their own slice number. Between the holds
       ``rec_tready`` is random.

The case files ``top_tol1`` and ``top_reset`` can also be run with ``+test=tol1`` and
``+test=reset``, with ``rec_tready`` random and ``rst_n`` alone at every event.

The resets run first times a CTRL access. Then ``rst_n`` is held low, and after four ``pclk``
cycles a CTRL read and a table write must end with PSLVERR while ID still reads. ``rst_n`` is then
pulsed once in each ``clk`` cycle of a CTRL write, and ``presetn`` alone and both resets together
once in each ``pclk`` cycle of one, each at a random point of the cycle. Afterwards:

* after ``rst_n`` alone, CTRL reads 0 when the write ended with PSLVERR, and 0 or the written value
  when it did not;
* after both resets, CTRL reads 0;
* after ``presetn`` alone, a write that finished must have taken effect and a cut one may or may
  not have, and the read in the first cycle after the release must succeed;
* a further write and read-back of CTRL must work.

Three rounds then pulse each reset alone and both together with no access in flight and start an
access in the first cycle after each reset ends. After ``presetn`` the access must succeed. After
``rst_n`` the write may still be refused, and a refused write must leave CTRL at 0. A write that
starts three ``pclk`` cycles after ``rst_n`` rises must succeed. Last comes the
stream of ``top_reset``, whose first ``rst_n`` falls in the middle of a slice and whose second
falls between the U trailer and the other trailers of a slice (R5), this one together with
``presetn``.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - figure
     - run
     - measurement
   * - ``record_latency``
     - tile latency
     - For each crossing of a slice of one pass, the hit is tested one cycle after the edge that
       takes its collection word, and the latency is the edge that takes the record on ``rec_out``
       minus that cycle. A record belongs to the first later hit in index order with its channel,
       tick and charge. The figure is the worst over the run, and the run fails above 6.
   * - ``slice_interval``
     - top workload
     - For each checked slice and plane, the edge that takes its trailer or the plane's first beat of
       a later slice closes the slice. From the latest of the three to the edge that takes the end
       record on ``rec_*``, in ``clk`` cycles, divided by four and rounded up. Worst over all slices.
   * - ``input_stall_cycles``
     - top workload
     - ``clk`` edges, from the fourth after ``rst_n`` rises, with any ``hit_*_tready`` low. Any such
       edge also fails the run.
   * - ``dropped_hits``
     - top workload
     - DROP_HIT_U + DROP_HIT_V + DROP_HIT_C + DROP_SLICE, read over APB at the end of the run.

Case files
----------

A case file holds one 128-bit word per line in hex (32 digits), read with ``$readmemh``. Lines
starting with ``//`` are comments. The kind is bits ``[127:120]``, and a line of kind ``00`` ends the
file. Fields not named are 0.

.. list-table:: Tile cases (``tests/cases/tile_*.hex``), one slice after another
   :header-rows: 1
   :widths: 10 90

   * - kind
     - content
   * - ``10``
     - slice header: ``[58:48]`` slice number, ``[47]`` TOL, ``[46:40]`` collection hits,
       ``[39:33]`` U segments, ``[32:26]`` V segments
   * - ``11``
     - U segment buffer word ``[31:0]``, one line per segment in order
   * - ``12``
     - V segment buffer word ``[31:0]``, likewise
   * - ``13``
     - collection buffer word ``[31:0]``, in index order
   * - ``14``
     - expected record ``[63:0]``, in order, the slice's end record last

.. list-table:: Top cases (``tests/cases/top_*.hex``)
   :header-rows: 1
   :widths: 10 90

   * - kind
     - content
   * - ``20``
     - U channel map word: ``[71:64]`` channel, ``[47:0]`` the word with fields 0, 1 and 2 at
       ``[15:0]``, ``[31:16]`` and ``[47:32]``
   * - ``21``
     - V channel map word, likewise
   * - ``22``
     - geometry word: ``[72:64]`` collection wire, ``[31:0]`` word
   * - ``23``
     - configuration: ``[0]`` TOL, written with RUN at the start
   * - ``24``
     - beat: ``[105:104]`` plane (0 U, 1 V, 2 collection), ``[95:64]`` cycle from the start of the
       stream, ``[32]`` TLAST, ``[31:0]`` TDATA. Lines are in cycle order with at most one beat per
       plane and cycle.
   * - ``25``
     - control event between beats: ``[71:64]`` code, 1 for an ``rst_n`` pulse, 2 for a ``presetn``
       pulse, 3 for RUN cleared and set again once IDLE is set, 4 for RUN cleared and set again at
       once, 5 for the start or end of a ``rec_tready`` hold (see Control events)
   * - ``26``
     - expected record ``[63:0]`` of a checked slice, per slice in order with the end record last,
       slices in increasing order. Slices without records here are not checked.
   * - ``27``
     - expected counter at the end: ``[79:64]`` register address (``0x10`` to ``0x24``), ``[15:0]``
       value

Run time
--------

The ten top runs take about 29 s together in the signoff bench check, and up to 42 s while placement
and routing jobs share the machine. The eleven tile runs take 2 to 4 s, of which the two runs of
``tile_links`` take most.
Loading the tables is most of a top run, at seven ``pclk`` cycles an access, so a new run costs
about 2 s before its stream starts, while a slice of 280 cycles costs about 0.02 s. This is why the
top's probe slices ride on the ``presetn`` run. With the kit's own Verilog cell models in place of
plain functional ones the top runs take about three times as long, because of the clock gate's
model.

Known weaknesses
----------------

* The order of records of different slices is free at the port, so the alternation of the rows at
  the merger, the alternation of chunk reads between the two tiles of a bank and the priority of
  buffer writes are seen only through results and ``slice_interval``.
* Record latency is measured at the tile alone. At the top only ``slice_interval`` bounds it.
* A CTRL write in the cycle of a slice start cannot be placed from the ports, so the rule that the
  slice keeps the old TOL is not tested.
* No case keeps a tile busy long enough for a slice to find its buffer slot still in use, so that
  drop is not tested. The model has no timing to predict it.
* The 16-bit counters are never taken past their wrap.
* At the top each tile gets twelve probe slices, which show about 84% of the same-hit events counted
  by lane (lane, distance, same hit or not) but only about a third of them counted by segment. The
  tile bench shows 92% by segment. The probe slices use face 0 only, and their tables are not those
  of the other streams.
* The memory models keep their contents through ``rst_n``, so a lost table is not seen. The bench
  only keeps the rule of reloading the tables, and it loads only the entries that the stream reads.
* An access that ``presetn`` cuts short may or may not take effect, and an access that starts as
  ``rst_n`` rises may or may not be refused. For these the bench checks only that the outcome is one
  of the two and that a refused write leaves no trace.
* The tile gets a new slice only after ``slice_done`` of the previous one, so a tile that could
  overlap two slices is not exercised there.
* Verilator simulates two states, so unknown values are not seen. The four-state reset simulation
  and the scan shift simulation cover reset values, ``test_mode`` and the chains, which the benches
  hold at 0.

Faults that no port shows
-------------------------

Some single-bit changes of the RTL cannot change any output while the inputs keep the interface
rules, so no test can catch them. The sign-off mutant check still counts them as survivors, because
its proof takes free inputs or runs out of time on a whole tile. We list the ones found so far.

* A lost reset of ``pass_u`` or ``pass_v`` in the tile control, or of the used marks of the
  collection hits (``used`` in ``akaroa_hit_used``). The reset clears ``sweeping``, so no hit is
  issued before the next ``slice_start``, and that start clears all three. Until then the stale
  values reach only fields that travel with empty pipeline stages (chunk selects, the lane and hit
  used flags), and the assigner takes nothing from a stage that is not valid.
* A lost reset of ``s1_valid`` in the tile. It is loaded with ``issue`` at every edge, and ``issue``
  is low in reset. The tile's synchronizer holds the internal reset low until the second edge after
  ``rst_n`` rises, so an edge clears ``s1_valid`` before ``s2_valid`` leaves reset. Only a reset
  that meets no clock edge would show it, which needs ``test_mode`` high.
* ``previous_valid`` of the segment links set, in place of cleared, by a start. The flag only decides
  whether the first word after the start can link to the word before it. That word is lane 0 of
  chunk 0, because the top answers the requests in order and in lane order, and lane 0 of chunk 0
  never follows another word and has no link.
* Bit 2 of ``wait_q`` inverted at the decrement in the top control. The count then runs 4, 7, 2,
  5, 0 instead of 4, 3, 2, 1, 0. It is read only as zero in TABLE_READ, which every table read
  enters with 4, so a table read still answers after the same five cycles.

We also ran the tile bench with each of the tile changes in place and compared every output at
every ``clk`` edge with the unchanged tile. All eleven runs gave the same outputs, although the two
reset runs assert ``rst_n`` several times while ``pass_v``, the used marks and ``s1_valid`` hold
values other than their reset values (``pass_u`` once). For ``wait_q`` a property check (abc pdr)
of the two versions of the control module found their outputs equal in every cycle from reset.
