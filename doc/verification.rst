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
  In the pulse run ``test_mode`` is high, so the synchronizer is bypassed, and both are high at the
  first edge.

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
``max(16 clk, 4 pclk)`` and ``presetn`` for 4 ``pclk`` cycles), except the pulse in test mode of
control code 6.

After the power-up reset a run checks the registers (ID, CTRL read-back with unused bits, STATUS,
counters at zero, CLEAR reading 0, PSLVERR for writes to the read-only registers and at ten unused
addresses, table words read back as written). It then loads the tables over APB, reads back a sample, and writes TOL and RUN together.
Only the table entries that some hit reads before the next ``rst_n`` event (or before the cut of the
random run) are written, and each ``rst_n`` event loads those read after it. The others cannot change
a result, and loading takes most of the time of a run.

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

``+skew_cycles`` and ``+skew_plane`` (``u``, ``v`` or ``c``) delay every beat of one plane by that
many cycles, so that one stream can be sent with that plane behind the others.

A case can give a checked slice a deadline (kind ``29``), a cycle counted like that of a beat. The
slice's end record must have been taken at the ``clk`` edge of that cycle or before. The bench
judges this one edge later, once the records of that edge are in, and prints how many slices met
their deadline and the least margin.

A case can also name a slice that must be dropped (kind ``2A``). Any record of it fails the run.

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
* Code 6 is a reset pulse in test mode. The bench raises ``test_mode`` while ``clk`` and ``pclk`` are
  both low, pulses ``rst_n`` low for 1 ns inside the same low phase of ``clk``, so no clock edge meets
  it, and lowers ``test_mode`` again after four ``clk`` cycles, again with both clocks low, so the
  clock mux of the APB domain makes no edge. No APB access is in flight meanwhile. Outputs read
  before the pulse are dropped, ``hit_*_tready`` is not judged until ``test_mode`` is low, and the
  run goes on as after code 1.
* Code 5 holds ``rec_tready`` low until the next code 5, whatever the run's own pattern. The beats
  go on meanwhile.
* Codes 7 and 8 clear and set RUN with a CTRL write at the cycle that their line gives, counted like
  the cycle of a beat, while the beats go on. A code 8 starts once the write before it has ended.
  Each write takes about 25 cycles, and the case must leave the beats clear of it. A beat that falls
  due during one fails the run.

The stream ends once every expected record has come out and no record has followed for 1,500
``clk`` cycles, or for 4,000 while an optional slice has none yet. The counters are then read, with
RUN still set unless the case cleared it last. The restart, waiting, behind, empty_queued and refall
runs and the refall_partial, refall_third and refall_behind_third runs then clear RUN, and STATUS
must read IDLE set and RUN clear within 200 reads.

Optional slices
^^^^^^^^^^^^^^^

The model has no timing, so it cannot tell whether a slot or a tile is still busy when a slice needs
it. A case marks a slice that may be lost that way as optional (kind ``28``). Its records are listed
and checked as usual, but a slice that sends no record at all is taken as dropped. The bench accepts
the drop only for one of the two reasons of the interface note (section Hit intake), as far as the
ports show them:

* Busy slot. Another slice of the same slot (slice number modulo 8), whose first beat on any plane
  came before that of the dropped slice, sent its end record after the dropped slice's first beat.
  The order of the first beats decides which slice came first, and not the slice numbers, because a
  new run may be numbered behind a stopped one.
* Busy tile. The last processed slice of the same tile (slice number modulo 4) sent its end record
  after the dropped slice had closed on all three planes and after some plane had sent a beat of the
  slice seven after it or of a later slice.

Any other drop fails the run, and so does a slice that sends only part of its records. The run
prints each drop with its reason, and the expected counters are corrected by the drops (DROP_SLICE
up, SLICES and CROSSINGS down). Both reasons are judged from end records on the port, which come a
few cycles after ``slice_done``, so the check is a little more lenient than the design.

The model keeps the closed slices of every stopped run, however many earlier stopped runs still
wait. Each waiting run holds the slot of at least one of its slices until that slice is done, so at
most eight runs can wait at once, and a run that stops behind eight has found every slot busy. A
case therefore marks a slice of a stopped run as optional wherever its slot or tile may be busy, as
for any other slice.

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
   * - ``+test=pulse +seed=13``
     - ``tile_random``
     - as the random run, with ``test_mode`` high throughout and a 0.9 ns ``rst_n`` pulse between two
       ``clk`` edges in every second slice that has hits and segments on both views, 0 to 7 cycles
       after its first U and V answers and its first collection word
     - a reset that meets no clock edge empties the tile as a long one does, with the same checks as
       the reset runs, so pipeline state that keeps its value through it is seen

.. list-table:: Top bench runs
   :header-rows: 1
   :widths: 24 16 60

   * - plusargs
     - case file
     - covers
   * - ``+test=workload +seed=1``
     - ``top_workload``
     - R2, R4, S1, S2: full slices every 280 cycles with segment bursts and aligned record bursts,
       ``rec_tready`` high; prints the three top figures and fails when one misses its target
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
       wrapping from 2047 to 0; ``rec_tready`` random. Both resets cut the stream at the first beat
       at or after a case line drawn between 30% and 70% of the case file, and the whole stream is
       then sent again and must give every record and counter as from power-up. The table lines
       fill the first 73% of ``top_random``, so the cut falls at the stream's first beat, after the
       tables load and before any beat. The top case ``random_end`` cuts the same stream in traffic.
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
   * - ``+test=restart +seed=12``
     - ``top_restart``
     - RUN cleared and set again at once (codes 7 and 8) while the stopped run is still processed:
       first while slice 2029 of bank B waits for tile 1, which sweeps the full slice 2025, then
       20 cycles after a trailer with the segment bursts still queued, then with slice 2044 partly
       received, then with ``rec_tready`` held low and slices 0 to 5 closed. A second run arms and
       receives part of slice 7, and RUN falls and rises again while the records of slices 0 to 5
       still wait. Partly received slices are dropped and counted. Slices 4, 5 and the third run's
       9 to 18 are optional, and 5, 11 and 12 are dropped for a busy slot, since the hold also keeps
       the records of 2045 to 2047. The other closed slices are processed. Slice 2029 has its
       segments written before RUN rises and starts only when tile 1 is done with 2025, after RUN
       has risen. The next run's first trailers come at cycle 2,600, which is the deadline of 2029
       and allows 1,143 cycles for the end record of each of the two slices after 2025 closes. RUN
       is cleared at the end and IDLE must follow.
   * - ``+test=late +seed=13``
     - ``top_late``
     - slices that close late: U loses the trailer of 81, no plane has a beat of 82, and U closes both
       with its beats of 83 just before their trailer. After a code 3, U loses the trailer of 1240
       and has no hit of 1241, so 1240 closes on U with the trailer of 1241. No slice is dropped.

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
``presetn``. RUN is then cleared once the tiles are idle (code 3), so the slices before are checked,
and four full slices follow, one for each tile. While all four tiles sweep them, a reset pulse in
test mode (code 6) empties the design, and the five slices after it must be exact.

``make top-cases`` runs the top bench on cases that the sign-off bench has no time for, four runs at
a time, in the build of ``make feed-rule`` with its bound checks. It is part of ``make ci``.

.. list-table:: Top case runs
   :header-rows: 1
   :widths: 24 16 60

   * - plusargs
     - case file
     - covers
   * - ``+test=longrun +seed=16``
     - ``top_longrun``
     - 1,040 slices from the first common slice 531, full ones at the start and from 1549 to 1570 and
       empty ones closed by their trailers between. Every slice is processed, also more than 1,024
       slices after the first.
   * - ``+test=longrun_stop +seed=31``
     - ``top_longrun_stop``
     - 1,040 slices from 680 to 1719, every 64th and the last 23 full and the others closed by their
       trailers alone, then RUN cleared 10,000 cycles after the last trailers, when every record has
       left. No slice is partly received at the stop, so DROP_SLICE must read 0, with every slice
       processed.
   * - ``+test=skew +seed=14 +skew_cycles=800 +skew_plane=c``,
       ``+test=skew +seed=18 +skew_cycles=800 +skew_plane=u``
     - ``top_skew``
     - 32 full slices every 280 cycles with the collection or the U plane 800 cycles behind the
       others, the bound of the interface note. Every slice is processed.
   * - ``+test=skew_far +seed=15 +skew_cycles=1120 +skew_plane=c``
     - ``top_skew_far``
     - 40 full slices with the collection plane 1,120 cycles (four slice periods) behind. Every slice
       is optional, and the run fails if none is dropped. Slices 618 to 625 and 634 to 641 are dropped
       for a busy slot, and the others are processed.
   * - ``+test=burst +seed=17``
     - ``top_burst``
     - 100 full slices whose U and V hits come as a burst right after the previous trailer, with the
       collection plane 253 to 269 cycles behind. The slice delays are at most 193 cycles to the
       first record and 1,143 to the end record, the same in both halves.
   * - ``+test=burst +seed=19 +skew_cycles=531 +skew_plane=c``
     - ``top_burst``
     - the same with the collection plane 784 to 800 cycles behind. The slice delays are at most 115
       and 1,065 cycles, the same in both halves.
   * - ``+test=jitter +seed=20 +skew_cycles=800 +skew_plane=c``
     - ``top_jitter``
     - 60 full slices whose hits come on every plane as a burst right after the previous trailer.
       The trailers are 280 cycles apart, and about one gap in four is up to 39 cycles longer. The
       collection plane is 800 cycles behind, the worst pattern known for the bound. Every slice is
       processed, and the slice delays are at most 134 and 1,096 cycles.
   * - ``+test=waiting +seed=22``
     - ``top_waiting``
     - Slices 500 to 509 are full and close every 280 cycles while ``rec_tready`` is held low, so
       the last of them wait for their tiles. RUN is cleared 200 cycles after the last trailer and
       set 200 cycles later, and ``rec_tready`` rises 400 cycles after that. The next run's first
       trailers come 2,400 cycles after that rise, and 500 to 508 must have ended by then. This
       deadline allows 1,120 cycles for the slice that the tile holds, 1,143 cycles for the waiting
       slice's end record and about 140 cycles for the held records to leave. Slices 600 to 609 follow
       in the same way, but RUN is cleared again 200 cycles after it was set, before the next run
       closes a slice, and ``rec_tready`` rises 800 cycles after that. Slices 509, 608 and 609 are
       optional, and the rest must be processed. RUN is low at the end, and IDLE must follow. In the
       run 608 is dropped for a busy slot, and the latest slice ends 332 cycles before its deadline.
   * - ``+test=arming +seed=21``
     - ``top_arming``
     - RUN falls while U and V have closed slice 100 and hold hits of 101, and the collection plane
       has not closed 100. The stop counts 100 and 101. The next run keeps 101 on the collection
       plane alone and counts it again, so DROP_SLICE reads 3. Then U's first beat after RUN rises is
       a hit of 210, its trailers of 210 and 211 are lost, and its next beat is a hit of 212. U keeps
       211 with no hits, and 211 and 212 are processed.
   * - ``+test=refall +seed=23``
     - ``top_refall``
     - Full slices 1715 to 1719 close every 280 cycles while ``rec_tready`` is held low. Each U hit
       has one segment and is paired with a V hit of its own by a collection wire, at TOL 1, so the
       slices have 35 to 53 crossings and fill their tiles' record FIFOs early in the sweep. 1719
       therefore waits for tile 3 until ``rec_tready`` rises. RUN is cleared 106 cycles after the last
       trailer and set in the next access. The next run opens with trailers of 1720 and closes the
       small slices 1721 and 1722, whose slots no slice of the first run holds. RUN is cleared again 40
       cycles after the trailers of 1722, and ``rec_tready`` rises 240 cycles later. All seven slices
       are processed, and DROP_SLICE reads 0.
   * - ``+test=refall_partial +seed=24``
     - ``top_refall_partial``
     - A first run made the same way, and a run in between that closes 1721 and has four hits of
       1722 on every plane when RUN falls again, 140 cycles after the trailers of 1721. 1715 to 1721
       are processed, and 1722 is dropped and counted, so DROP_SLICE reads 1.
   * - ``+test=refall_third +seed=26``
     - ``top_refall_third``
     - A first run made as in ``top_refall``, so 1719 waits for tile 3 while ``rec_tready`` is held
       low. RUN is cleared 106 cycles after the last trailer and set in the next access. The second
       run opens with trailers of 1721 and closes the small slice 1722 in slot 2, and RUN is cleared
       40 cycles after its trailers and set in the next access, so that run is queued. The third run
       opens with trailers of 1727, closes 1728 and has four hits of 1729 on every plane when RUN
       falls 140 cycles after the trailers of 1728. Its slots 0 and 1 are the last that neither
       earlier run holds. It stops behind two waiting runs and keeps 1728, which is processed after
       1722, while the partly received 1729 must send no record, so DROP_SLICE reads 1.
       ``rec_tready`` rises after the trailers of 1729, which come while RUN is low, and RUN is set
       100 cycles later. The fourth run's first trailers come 2,400 cycles after that rise, which is
       the deadline of 1715 to 1719, 1722 and 1728, as in ``top_waiting``. It closes 1735 to 1739
       every 280 cycles. 1736 has no hits and 1737 only collection hits, so their end records show
       the kept counts that 1728 and the stop left in slots 0 and 1. All twelve slices are processed.
       RUN is cleared at the end, and IDLE must follow.
   * - ``+test=empty_queued +seed=27``
     - ``top_empty_queued``
     - A first run made as in ``top_refall``, so 1719 waits for tile 3. The second run arms on
       trailers of 1720 and RUN falls 40 cycles later, before it keeps a slice, so it has nothing to
       start and takes no place in the queue. The third run opens with trailers of 1721, closes 1722
       and 1723, and stops 40 cycles after the trailers of 1723 while 1719 still waits. It is queued,
       and 1722 is processed. 1723 finds slot 3 held by 1715 at its first beat and is optional.
   * - ``+test=behind +seed=25``
     - ``top_behind``
     - Full slices 767 to 771, made as in ``top_refall``, close every 280 cycles while ``rec_tready``
       is held low, so 771 waits for tile 3. RUN is cleared 200 cycles after the last trailer and set
       200 cycles later. The next run opens 300 cycles after that with trailers of 165, 606 slices
       behind, and closes the small slices 166 to 175 every 280 cycles. ``rec_tready`` rises 1,000
       cycles after RUN. Slices 167 to 171 may find the slots of 767 to 771 busy at their first beat
       and are optional. The others must be processed, 166 among them, since no slice of the stopped
       run holds slot 6. Tile 2 has about 1,260 cycles from the rise of ``rec_tready`` to the first
       beat of 173 to finish 770, more than the 1,120 that a slice in hand can take, so 166 cannot be
       dropped for its tile. RUN is cleared at the end, and IDLE must follow.
   * - ``+test=refall_behind_third +seed=28``
     - ``top_refall_behind_third``
     - Tables of its own give every mapped U and V channel one segment at coordinate 0 and every
       collection wire the sum 0, so each collection hit crosses while free segments last. Full
       slices 1286 to 1290, with 64 crossings each, close every 280 cycles while ``rec_tready`` is
       held low, so 1290 waits for tile 2, which holds 1286. RUN is cleared 178 cycles after the last
       trailer and set in the next access. The second run opens with trailers of 1291 and closes the
       small slices 1292 and 1293 in slots 4 and 5, and RUN is cleared 27 cycles after the trailers of
       1293 and set in the next access. The third run, numbered behind, opens 80 cycles later with
       trailers of 1282, closes 1283 in slot 3, which no earlier slice holds, and 1284 in slot 4, and
       stops 38 cycles after the trailers of 1284 while 1290 still waits and the second run is queued.
       ``rec_tready`` rises about 240 cycles later. 1283 must be processed, and 1284 is optional,
       since 1292 holds its slot. RUN is cleared at the end, and IDLE must follow.
   * - ``+test=bringup_stop +seed=29``
     - ``top_bringup_stop``
     - RUN falls during bring-up. Eight cycles into the stream V arms on a trailer of 1253 and U and
       the collection plane on trailers of 1251, and each sends one to six hits of the slice that it
       keeps, V of 1254 and the others of 1252. RUN is cleared 102 cycles after the trailers. No
       plane has received 1253, so the stop counts 1252 and 1254 only. RUN is set in the next access,
       and the next run arms with V two slices ahead again (trailers of 1301 and 1299) and goes on,
       with V closing each slice 560 cycles before the others. 1300 and 1301 come before the first
       common slice and are counted, and 1302 to 1305 are processed, so DROP_SLICE reads 4.
   * - ``+test=bringup_stop_unarmed +seed=30``
     - ``top_bringup_stop_unarmed``
     - The same stop with the collection plane silent, so that it never arms. V keeps 1254 and U
       1252, and the stop counts these two. The next run closes 1300 and 1301 on every plane, both
       are processed, and DROP_SLICE reads 2.
   * - ``+test=random_end +seed=32``
     - ``top_random``
     - The random run's stream, cut by both resets after the trailer that closes a slice on its
       third plane at or after a beat drawn between 30% and 70% of the case's beats (the cut falls
       at beat 226 of 331). The resets fall in the cycle after
       the next end record is taken, before the rising edge at which the design counts it, and the
       run fails if no end record comes within 5,000 cycles. The whole stream is then sent again.
       SLICES must equal the end records seen since the reset, the table writes after the reset
       must be granted, and RUN is cleared at the end and IDLE must follow.

The refall, refall_partial and behind runs fail on the RTL of 5a42dbd. At the second stop its
sequencer drops every slice that the run in between kept, so refall loses 1721 and 1722 (DROP_SLICE
2, SLICES 5) and refall_partial loses 1721 (DROP_SLICE 2). With the new run numbered behind, it
drops 166 to 171, and behind fails on 166 (DROP_SLICE 6). There 767 to 771 end 1,097, 874, 642,
268 and 1,035 cycles after the first beats of 167 to 171, and 770 ends 557 cycles before the first
beat of 173.

The empty_queued run fails on the RTL of 029bb86, which queued the second run although it had no
slice to start and then passed over the third run whole: ``slice 1722: 0 of 3 records seen``, and
DROP_SLICE, SLICES and CROSSINGS read 2, 5 and 258 against 1, 6 and 260.

The refall_third, refall_behind_third, bringup_stop and bringup_stop_unarmed runs fail on the top's
RTL freeze 689818a. When a run stops while an earlier run still has a slice waiting and a second run
is queued, its sequencer drops and counts every slice that the stopping run kept. refall_third loses
1728, and DROP_SLICE, SLICES and CROSSINGS read 2, 11 and 259 against 1, 12 and 262. The other six
slices with a deadline meet it, the latest 655 cycles before it. Since the sequencer queues a
stopped run with a closed slice whenever it can, this also shows that the third run stops while 1719
still waits and 1722 is queued::

    BENCH FAIL at 101109.54 ns, cycle 14160: slice 1728 has no end record by edge 14159, its deadline
    BENCH FAIL at 396698.40 ns, cycle 55559: slice 1728: 0 of 4 records seen

refall_behind_third loses 1283, and 1284 is dropped for its busy slot, which the run accepts.
DROP_SLICE, SLICES and CROSSINGS read 2, 7 and 336 against 1, 8 and 344::

    BENCH FAIL at 378969.78 ns, cycle 53076: slice 1283: 0 of 9 records seen
    BENCH FAIL at 379910.28 ns, cycle 53208: counter 001c reads 2, expected 1

At a stop during bring-up the same sequencer counts every slice number from the first kept slice to
the last, 1253 among them, so bringup_stop reads DROP_SLICE 5 against 4 and bringup_stop_unarmed 3
against 2.

The longrun_stop run fails on the top's RTL freeze 02d9eb6. Its stop count takes each plane's range
from the plane's first kept slice, which the modulo compare reads as later than the lowest open slice
again once the run is more than 1,024 slices long, so each range counts 1,040 and the three 1,072
modulo 2048::

    BENCH FAIL at 2225962.97 ns, cycle 311759: counter 001c reads 1072, expected 0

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
       The run fails above 280.
   * - ``input_stall_cycles``
     - top workload
     - ``clk`` edges, from the fourth after ``rst_n`` rises, with any ``hit_*_tready`` low. Any such
       edge also fails the run.
   * - ``dropped_hits``
     - top workload
     - DROP_HIT_U + DROP_HIT_V + DROP_HIT_C + DROP_SLICE, read over APB at the end of the run.
       The run fails above 0.
   * - slice delays (printed only)
     - top burst and jitter
     - From the latest closing beat of each slice, as for ``slice_interval``, to the edge that takes
       its first record and to the edge that takes its end record, worst over the run. The worst
       delay to the end record is also printed for each half of the run, leaving out the first four
       slices. A burst run fails when the second half's is more than 8 cycles above the first's,
       since that shows a backlog building up. Uneven trailer spacing moves the halves apart by
       chance, so the jitter run does not judge them.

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
       once, 5 for the start or end of a ``rec_tready`` hold, 6 for a reset pulse in test mode, 7 for
       RUN cleared and 8 for RUN set at the cycle ``[63:32]``, counted like that of a beat (see
       Control events).
   * - ``26``
     - expected record ``[63:0]`` of a checked slice, per slice in order with the end record last,
       slices in increasing order. Slices without records here are not checked.
   * - ``27``
     - expected counter at the end: ``[79:64]`` register address (``0x10`` to ``0x24``), ``[15:0]``
       value
   * - ``28``
     - optional slice: ``[10:0]`` slice number of a checked slice that may be dropped for a busy slot
       or tile (see Optional slices)
   * - ``29``
     - deadline, among the beats: ``[95:64]`` cycle, counted like that of a beat, by which the end
       record of slice ``[10:0]`` must have been taken. The slice must be checked and not optional.
   * - ``2A``
     - dropped slice: ``[10:0]`` slice number of a slice that must send no record

Run time
--------

The bench's design file gives the top runs a budget of 40 s together (``seconds`` in
``designs/akaroa_xs.json``), which the sign-off bench check reports as ``rtl_simulation_s``, the
CPU time of all runs. Loading the tables is most of a top run: a table write takes seven to nine
``pclk`` cycles, because its request and its acknowledge each cross a two-stage synchronizer, so
2,000 writes cost about 2.5 s, while a slice of 280 cycles costs about 0.02 s. This is why the top's
probe slices ride on the ``presetn`` run. The bench writes only the entries that some hit reads
before the next ``rst_n`` event. In the resets run the four loads take 3,562 writes, where loading
every entry of the stream at each event would take 7,504. The runs are listed longest first, so the
last of the four parallel runs of the check ends soon after the others.

.. list-table:: Top bench check, ``signoff run signoff/akaroa_xs.toml --only bench -j 4``
   :header-rows: 1
   :widths: 34 22 22 22

   * - commit
     - ``rtl_simulation_s``
     - check time
     - resets run
   * - da18a7c (before)
     - 23.5 to 28.9 s (5 runs)
     - 25.2 to 32.1 s
     - 7.7 s
   * - 4c607ca (loads cut, longest first)
     - 20.5, 21.2 s
     - 22.6, 24.5 s
     - 3.4 s
   * - 494061e (with the test-mode pulse)
     - 22.6 to 23.9 s (3 runs)
     - 23.3 to 28.5 s
     - 4.7 s

The runs were made on the shared machine, those of different rows alternately, so the spread is
that of the machine's load. Each commit's own runs pass. In CI the figure was 40.1 s
before these changes, with the tile's placement running alongside. The top's function check now
goes first in ``make ci``, while the tile's placement is still in synthesis. The twelve tile
runs take 2 to 4 s, of which the two runs of ``tile_links`` take most. With the kit's own Verilog
cell models in place of plain functional ones the top runs take about three times as long, because
of the clock gate's model.

With the restart and late runs the twelve top runs are at the budget. They took 43 s together in
``signoff run signoff/akaroa_xs.toml --only lock,design,bench -j 4``, a check of 35 s, which notes
that they are over 40 s. The resets run is the longest at 7.6 s, and the restart and late runs take
about 2 s each. On a less loaded machine the same check took 28.8 s for the twelve runs and 29 s in
all, with the resets run at 5.9 s and the restart run at 1.4 s. The restart run's first section,
slices 2025 and 2029, costs about 0.13 s of that. A further top run therefore needs its time taken
from the others, and the runs that need more go to ``make top-cases``, among them the waiting and
arming runs (2.0 s and 0.6 s). That target took 92 s with four runs at a time: 63 s for the build,
25 s for the first four runs, which the longrun run sets, and 4 s for the other five. ``make
feed-rule`` took 101 s in the same session. With the refall, refall_partial and behind runs the
target took 113 s, and each of the three took about 5 s with four runs at a time. With the
refall_third run the 13 runs took 112 s, and that run took 1.7 s of wall time. With the
refall_behind_third and the two bring-up runs the 17 runs took 100 s, and those three took 4.1, 0.6
and 0.4 s of wall time. The longrun_stop run took 23 s of wall time alone, as long as the longrun run.

The feed rule check of the segment links (see Surviving mutants) runs in a build of its own,
``make feed-rule``, with the settings of ``scripts/feed_rule_run.sh`` and two runs at a time. With the
table read and table port checks at the top, both levels took 129 s together, builds included.

Known weaknesses
----------------

* The order of records of different slices is free at the port, so the alternation of the rows at
  the merger, the alternation of chunk reads between the two tiles of a bank and the priority of
  buffer writes are seen only through results and ``slice_interval``.
* Record latency is measured at the tile alone. At the top only ``slice_interval`` bounds it.
* A CTRL write in the cycle of a slice start cannot be placed from the ports, so the rule that the
  slice keeps the old TOL is not tested.
* The drop for a busy slot is tested in the restart, waiting, far skew and behind runs, judged from
  the ports only (see Optional slices). No run drops a slice that only the busy-tile rule explains, so
  that half of the check has not been exercised.
* No run stops more than three runs in a row, so at most two stopped runs wait in the sequencer's
  queue, and its eight places and the wrap of its pointers are not exercised. That the queue never
  overflows rests on the argument of the specification (section Stop), which no proof checks. A
  stopped run whose closed slices all lie in slots that earlier waiting runs hold is passed over
  whole at its stop, and no run reaches that case.
* The behind run numbers a new run 606 slices behind a stopped one. No case reuses the very slice
  numbers of slices that are still processed, whose records the bench could not tell apart.
* The busy-tile reason of an optional slice and the close of a slice by a beat of a later one are
  still judged by slice number. In a run numbered behind a stopped one only a drop for a busy slot
  can therefore be accepted.
* Whether a slice of the waiting run starts before or after RUN rises again is not seen at the
  ports. The case holds ``rec_tready`` low until the new run has begun, so that its last slices
  still wait for their tiles then, but a design with faster tiles could start them earlier and
  leave the hazard untested. Slice 2029 of the restart run has no such doubt, since tile 1 needs
  at least 1,024 cycles for 2025 and RUN rises about 350 cycles after 2025 closes.
* No run drops a waiting slice of a stopped run because the next run has opened the slice seven
  after its first kept slice (interface, section APB). The bench judges that reason by slice number
  only, and the drop is reached only with ``rec_tready`` held low for seven slice periods of the new
  run.
* The skew runs show that no slice is lost with a plane 800 cycles behind, but not the margin that
  is left, because the slot check is not seen at the ports. With the collection plane 840 cycles
  behind, ``top_jitter`` loses slice 538, which is dropped for its busy slot and counted. So do 3 of
  24 streams drawn in the same way, ``top_jitter`` among them, while at 800 cycles none of the 24
  loses a slice. These runs are not part of ``make top-cases``.
* The 16-bit counters are never taken past their wrap.
* At the top each tile gets twelve probe slices, which show about 84% of the same-hit events counted
  by lane (lane, distance, same hit or not) but only about a third of them counted by segment. The
  tile bench shows 92% by segment. The probe slices use face 0 only, and their tables are not those
  of the other streams.
* The memory models keep their contents through ``rst_n``, so a lost table is not seen. The bench
  only keeps the rule of reloading the tables, and it loads only the entries that the stream reads
  before the next ``rst_n`` event.
* An access that ``presetn`` cuts short may or may not take effect, and an access that starts as
  ``rst_n`` rises may or may not be refused. For these the bench checks only that the outcome is one
  of the two and that a refused write leaves no trace.
* The tile gets a new slice only after ``slice_done`` of the previous one, so a tile that could
  overlap two slices is not exercised there.
* The sign-off bench resets the design in traffic only at random moments (the reset and resets runs);
  its random run resets before any beat. A reset in the cycle after an end record leaves comes only
  from the top case ``random_end``, which the sign-off mutant check does not run.
* Verilator simulates two states, so unknown values are not seen, and every flop starts at 0. The
  four-state reset simulation (``make reset-x``, part of ``make ci``) and the scan shift simulation
  cover reset values, ``test_mode`` and the chains. At the top the reset simulation also reads
  STATUS and the six counters after each reset: every bit must be known and every counter 0. It
  drives no beat, record or table write, so state that only traffic sets before a reset is seen
  only by the benches' resets in traffic, which Verilator runs with two states. The benches hold
  ``scan_en`` at 0, and ``test_mode`` too except in the tile's pulse run and around code 6.

Surviving mutants
-----------------

The sign-off mutant check of both levels (``signoff run signoff/<level>.toml --only
lock,design,bench,mutants -j 4``) catches 49 of the tile's 50 mutants at commit 494061e. On the
top's RTL of commit 2bb3f9f it catches 46 of the top's 50 (28 of 30 over all modules and 18 of 20
in control logic), while the check itself proves two more equivalent and sets three aside. One of
the 46, top 91 (``later`` reading every stopped run as having nothing to start), is caught only by
the top case ``refall``, which the top's sign-off configuration runs as an extra bench because the
bench's twelve runs hold no stop behind a draining run with a slice to queue. A release counts the
design's own bench alone, which catches 28 of 30 and 17 of 20. Mutant numbers below are those of
these two checks, except where an earlier check of the top is named beside the number. The
survivors, and those that a new test now catches, are:

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - mutant
     - change
     - outcome
   * - top 97 (494061e)
     - ``u_tile1.s1_valid`` is never reset
     - caught by the top run ``+test=resets +seed=11`` (code 6), and at the tile by
       ``+test=pulse +seed=13``
   * - top 18 (5c8879c)
     - ``g_bank[1].u_feeder.g_u_stage.u_stage.drained`` stuck at 0
     - caught by the top run ``+test=restart +seed=12`` (deadline of slice 2029)
   * - top 109 (5c8879c)
     - ``u_expander_u.p5_close_q`` stuck at 0
     - caught by the top run ``+test=workload +seed=1`` (``slice_interval`` 294)
   * - top 93
     - ``u_sequencer.bring_up_q`` set, in place of cleared, at the end of a drain
     - set aside by the sign-off mutant check at 2bb3f9f (a constant inverted), without proof
   * - top 91
     - ``later`` in ``u_sequencer.startable`` stuck at not later
     - caught by the top case ``+test=refall +seed=23``, an extra bench of the sign-off configuration
       (1721 and 1722 lost)
   * - tile 103
     - ``u_control.pass_v`` is never reset
     - proven equivalent, ``tile_pass_v_reset``
   * - top 12
     - ``u_tile3.u_control.pass_u`` is never reset
     - proven equivalent, ``tile_pass_u_reset``
   * - top 7
     - ``u_tile2.u_hit_used.used`` is never reset
     - proven equivalent for any subset of the 64 marks, ``tile_hit_used_reset``
   * - top 109
     - ``u_control.wait_q[2]`` inverted at the decrement
     - proven equivalent, ``control_wait_bit_2``
   * - not a sign-off mutant (1f0d3ed)
     - ``u_merger.end_sent`` is never reset (``akaroa_record_merger``)
     - caught by the top case ``+test=random_end +seed=32`` (table writes refused after the reset)
       and by the top's four-state reset simulation (STATUS and SLICES unknown after power-up)
   * - top 97
     - ``u_tile0.v_links.previous_valid`` set, in place of cleared, by a start
     - proven equivalent at the ports of ``akaroa_segment_links`` under its feed rule,
       ``links_previous_valid_start``. The rule is checked in the benches, not proven.

Bank B's U writes and write progress pass a write stage beside the bank, and with them the
expander's drained report. From the rise of RUN to the next run's first close the write progress
is void, and the drained report alone lets a started slice of the stopped run read its U chunks.
With the report stuck at 0, slice 2029 of the restart run waits for the next run's first trailers
and the run fails with ``slice 2029 has no end record by edge 11571, its deadline``. The waiting
run of ``make top-cases`` shows the change as well.

Without ``p5_close_q`` the U queue sets no marks, and a tile's U chunks wait until the whole U
queue is empty instead of until the segments of its own slice are written. Results stay exact and
only the delay grows. In the workload some slices' U chunks then also wait for the writes of the
next slice's burst, and ``slice_interval`` rises from 278 to 294. The workload run judges its three
figures against their targets and fails with ``slice_interval 294 is above its target of 280``.
The other eleven runs pass with the change.

``end_sent`` marks the cycle after an end record leaves. The control counts it in SLICES and the
sequencer takes it from its count of slices in flight, and both registers are reset with it. Without
its reset it keeps its value through ``rst_n``: after a reset in the cycle after an end record, the
first rising edge after the release counts a record that never left. SLICES then reads one more than
the end records, and the in-flight count wraps to 255, so IDLE never rises again and table writes are
refused. The random_end run fails on that RTL with::

    BENCH FAIL at 81727.73 ns, cycle 11445: APB write of 00008011 to 1080 ended with PSLVERR

At power-up the register holds an unknown value, which the four-state reset simulation reports::

    FAIL read of 0008 after power-up is unknown: 0000000X
    FAIL read of 0020 after power-up is unknown: 0000xxxx

``bring_up_q`` is read only while the sequencer is started, and every event that starts it (the
arming close, the stop of a run that never started, and taking up a queued run) sets the flag. Its
value at the end of a drain is therefore never read, and the sign-off check proves the change
equivalent.

``s1_valid`` takes ``issue`` at every edge, and ``issue`` is low in reset, so an edge inside a reset
clears it. Only a reset that meets no clock edge shows its lost reset, which needs ``test_mode``
high. After such a pulse the changed tile passes the stage valid on while its record room counter
was cleared, the counter wraps, and the tile never writes another end record. Against a copy of the
RTL with that reset removed, the tile's pulse run stops at its watchdog with 6 of 40 slices done, and
the top's resets run misses every record of the five slices after the pulse. Both runs pass on the
unchanged RTL.

The proofs are in ``formal/mutants.toml`` and run with ``make mutant-proofs`` (about 15 s). Each takes
the module that holds the change (the tile for the tile's registers, ``akaroa_control`` for the wait
count) from the RTL that ``read_slang`` reads, flattened, with unknown values taken as zero in both
designs, and makes each register take its input only in steps with a clock edge. A free input says
which steps have one, and an asserted reset acts in every step, so a reset pulse that meets no edge
is among the behaviours. A clock gate becomes the enable of the registers behind it. From a common
start of zeros, as in the sign-off proof, and for free inputs, the proof shows that every port of
the module takes the same values in both designs. A proof can instead assume a rule on the inputs
(``assume``), given as a module that is bound into the proven one by port names and whose output
``holds`` is assumed in every step. Registers outside a short list are shared by the
two designs, so their next values must agree. The listed registers may differ, each only while its
guards are low (for ``pass_v`` the V chunk of a pipeline stage while the stage is not valid). SBY
proves this with two steps of induction (``smtbmc``), and ``abc pdr`` for the wait count, whose
relation to the original's it finds itself. An undecided or timed-out proof fails. The fault run
(``make mutant-proofs-fault``, cases in ``tests/cases/mutant_faults.toml``) must fail on four
cases. With ``s1_valid`` unreset it finds, after 5 steps, a reset pulse in test mode between two
edges that leaves ``s2_valid`` to differ, and with bit 0 of the wait count inverted, ``state_q``
differs after 7 steps. The other two are the links proof without its rule and with a weaker one.

``previous_valid`` of the segment links only decides whether the first word after a start can link
to the word before it. With free inputs the change is not equivalent, because a word can arrive in
the cycle of a start, or the first word after a start can follow the stored word. The tile feeds
both instances (``u_links`` and ``v_links``) by this rule:

* ``word_valid`` is low in every cycle in which ``start`` is high.
* The first word after a start is lane 0 of chunk 0.

``start`` is the registered ``slice_start``, which the top raises only while ``slice_idle`` is high.
That needs the previous slice's end record, which needs its last hit issued, and a hit is issued
only once its banks are ready, which they become at the last lane of their answers. The top sends
words only in answer to requests, in request order and in lane order, so no answer is open at a
start. After a start the tile's first request of each view names chunk 0 on bank 0, and it goes out
in the cycle after the start at the earliest. Lane 0 of chunk 0 never follows another word, so the
stored word is never linked, and no test that keeps the rule can catch the change.

The proof ``links_previous_valid_start`` takes ``akaroa_segment_links`` alone and assumes this rule,
written as ``akaroa_links_feed_rule`` (``tb/akaroa_links_feed_rule.sv``). ``previous_valid`` may
differ only between a start and the next word. It passes with two steps of induction in about a
second. Its two fault cases fail after one step with ``shared`` differing, one without the rule and
one with a weaker rule under which a word that comes with a start counts as the first word.

We have not proven that the tile and the top keep the rule. Every bench run checks it instead, in
a build of its own: ``make feed-rule`` binds ``akaroa_links_feed_check``
(``tb/akaroa_links_feed_check.sv``) into every instance of ``akaroa_segment_links``, two in the tile
bench and eight in the top bench, and a run stops with a ``BENCH FAIL`` line at the first break of
the rule. The sign-off bench does not carry the check, because it may not reach inside the design.
All 12 tile and 12 top runs pass with it. Given ``+word_with_start``, the tile bench sends a V word
along with every slice start, and ``make feed-rule-fault`` checks that such a run stops at the
first start, at ``v_links``, with a single failure. Both targets are part of ``make ci``. The rule
is not checked on the netlists, where the links are flattened.

Table reads
-----------

The functional constraints of the top give two multicycle paths into ``response_data`` (see the
Akaroa-XS specification, section Timing modes). A table read takes ``table_value`` five edges after
it leaves IDLE, the last edge at which the select registers (``table_field``, ``table_address[8]``,
``read_map_u_q``, ``read_geometry_q``) load, and the table word registers (``map_u_word``,
``map_v_word``, ``geo_low_word``, ``geo_high_word``) load from the SRAM three edges after IDLE. The
windows are five cycles for the select registers and two for the table words.

``make feed-rule`` binds ``akaroa_table_read_check`` into ``akaroa_control`` in the top's build. At
every edge at which ``response_data`` takes ``table_value``, it counts the cycles for which each of
the eight sources has held its value and stops the run with a ``BENCH FAIL`` line if one is short of
its window. It also stops the run if ``response_data`` is loaded in TABLE_READ at any other edge. At
the end of a run it prints the least count of each source. The twelve top runs make 247 table
reads. In all of them the select registers held exactly 5 cycles, because they load last at the edge
at which the read leaves IDLE, and each table word held exactly 2, so neither window has any margin.

The table port registers (``read_geometry_q``, ``read_map_u_q``, ``table_write``, ``table_address``,
``table_field`` and ``table_data``) load from the held APB request, whose crossing waiver says that
it is taken in ``clk`` only after its synchronizer. ``make feed-rule`` therefore also binds
``akaroa_table_port_check`` into ``akaroa_control``. It stops the run with a ``BENCH FAIL`` line when
one of these registers changes at an edge at which the control was not in IDLE with
``request_sync`` high, leaving out edges next to a low ``rst_n`` and edges with ``scan_en`` high. At
the end of a run it prints the number of changes and of edges at which a load was allowed. In the
twelve top runs every change fell on such an edge.

In the fault run (``make table-read-fault``, arguments in ``tests/cases/top_table_word_window.args``)
the tol0 run assumes a window of three cycles for the table words. It must stop at its first table
read, the ``geo_high_word`` read of the register checks, with a single failure. It took 87 s, build
included. Both targets are part of ``make ci``. The check runs on the RTL only.
