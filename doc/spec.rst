Akaroa-XS specification
=======================

Akaroa-XS finds the three-view crossings of one readout region of a liquid-argon TPC (256 U, 256 V
and 512 collection channels). Hits arrive on three AXI4-Stream inputs, one per plane. For every
collection hit the block looks for a U and a V wire segment whose half-pitch coordinates add up to
the sum expected at that collection wire, takes the first free pair in a fixed order, and sends one
64-bit record per crossing to the clustering stage. It is built in IHP SG13G2 for a 140 MHz clock.

The design has two hardened levels. The top level ``akaroa_xs`` holds the hit intake, the channel
maps and the geometry table, the slice buffers, the slice sequencer, the record merger and the APB
register file, with ten SRAM macros. Four copies of the tile ``akaroa_tile`` (``u_tile0`` to
``u_tile3``) do the compare and the assignment. Ports, beat and record formats, registers and what
each port does in reset are given in the Akaroa-XS interface. This note specifies what lies behind
them and derives the sizes and budgets.

Data flow
---------

Time is cut into slices of four ticks. At 2 MHz sampling a slice lasts 280 cycles of ``clk``, and the
block must take a slice every 280 cycles without ever holding off a hit finder.

* Every hit beat names its slice through its tick, and each plane closes a slice with a trailer beat
  or with its first beat of a later slice.
* The U and V expanders look up each induction hit in their channel map at the beat rate and write
  its up to three wire segments into the segment buffer of its slice. The collection writer looks up
  the expected coordinate sum in the geometry table and writes the hit into the collection buffer.
* The buffers form two banks by slice parity. Each bank has a U, a V and a collection buffer, and each
  buffer holds four slices.
* Once all three planes have closed a slice, the sequencer starts it on tile ``s mod 4``. The tile
  pulls the segments in chunks of L, tests every collection hit against every U and V pair of a chunk
  pair, and assigns crossings greedily.
* Records leave each tile, pass from the west tile of a row through the east tile, and meet in the
  record merger at the east edge, which drives the output stream.

L is the number of segment lanes per tile and view (``LANES`` in ``akaroa_pkg``, planned 16). A slice
holds at most 64 collection hits and S = min(4L, 64) segments per induction view, so it never has more
than four U chunks and four V chunks. At the planned L, S is 4L = 64.

Slices
------

Slice numbers
^^^^^^^^^^^^^

The slice of a beat is ``tick[12:2]``. Slice numbers are 11 bits wide and are compared modulo 2048 as
the Akaroa-XS interface states in section Hit inputs. Each plane keeps its current slice. A trailer
closes the slice it names, and a beat of a later slice closes every earlier slice of that plane, so a
lost trailer loses no data. A closed slice is never opened again. A number that the block holds while
others advance, such as the first common slice of a run or a plane's first kept slice, is compared
only until the number it is compared with has reached it, because 1,024 slices on the modulo compare
would read it as later again.

Intake and arming
^^^^^^^^^^^^^^^^^

The rules seen at the ports are in the Akaroa-XS interface, section Hit intake. Each plane has a
tracker with three states:

.. list-table::
   :header-rows: 1

   * - state
     - entered
     - beats
   * - stopped
     - at reset, and when RUN falls
     - accepted and discarded, not counted
   * - arming
     - when RUN is high and the last fall of RUN has been taken
     - discarded, not counted, until the plane has closed one slice
   * - running
     - when the plane closes a slice while arming
     - kept, subject to the drop rules

While arming, a plane closes a slice when it receives a trailer, or a hit of a later slice than a beat
it has already seen. A hit seen first while arming closes nothing, because the plane cannot tell
whether its slice began before RUN rose. The closing beat is discarded unless it is a hit of a later
slice, in which case it is the first beat kept. The first slice that a plane keeps is therefore
received from its beginning.

The sequencer starts with the first slice that all three planes keep. A slice that some planes kept
before it is dropped and counted once in ``DROP_SLICE``. When a hit of a later slice arms a plane, the
slices after that of the first beat seen count as kept, so each one before the first common slice is
dropped and counted. A sender that opens with a trailer loses
nothing, and the top testbench does so.

When RUN falls the trackers return to stopped. Five cycles later the last closes and refusals of the
planes have passed the drop rules, and the sequencer takes the stop. A slice that is kept on some plane
but not yet closed on all three is then counted once in ``DROP_SLICE``, and the trackers forget their
slices. Slices closed on all three planes are processed to the end.

The trackers arm again as soon as RUN is high after the stop, so software may set RUN again at once.
The new run's slices are kept and written under the slot rule while the stopped run's closed slices
still wait for their tiles, and the sequencer turns to the new run once those are done (section Slice
sequencer).

Where each drop is decided
^^^^^^^^^^^^^^^^^^^^^^^^^^

* A U or V hit over the segment limit, or with no valid field, is dropped by its expander after the
  map read. The slice's segment count is forwarded from one hit to the next, so back-to-back hits are
  judged in arrival order.
* A collection hit beyond the 64th of its slice is dropped at the collection writer's input.
* A hit of a slice that its plane has already closed is dropped by the tracker.
* A slice whose buffer slot still holds an unfinished slice is dropped at its first kept beat on any
  plane. The decision holds for all three planes, and the slice is counted once.
* A slice that is closed on all three planes but still waits for its tile is dropped by the sequencer
  once some plane has opened the slice seven after it. Its slot is then free before the slice eight
  after it can open.

Expanders and collection writer
-------------------------------

Each induction view has an expander. The beat is registered at the input, its channel
(``tdata[17:10]``) is registered onto the map's address pins, and the map word is registered straight
from DOUT. The stage after that checks the segment limit, numbers the hit and its segments, and pushes
them into the segment queue. Segments are the valid fields of the map word, in field order 0, 1, 2.
The lookup is pipelined and accepts a beat every cycle.

Kept hits are numbered 0, 1, 2 and so on per slice and plane (the hit index). Kept segments are
numbered the same way, and that number is the segment's entry in the buffer slot. The segments of a
hit are therefore consecutive entries. The queue writes one segment a cycle into the buffer of its
slice's bank, and because writes take priority on the buffer it never waits.

Segment queue depth
^^^^^^^^^^^^^^^^^^^

Successive trailers are at least 280 cycles apart, so segments of at most two slices can meet in the
queue. The worst case is slice n sending its S segments as three-segment hits in the last
ceil(S/3) beats before its trailer and slice n+1 sending the same pattern right after it. At S = 64
this is 21 three-segment hits and one single-segment hit per slice, 128 segments in 45 beats. The
queue writes one segment a cycle from the cycle after the first one arrives, so 44 are written by the
last beat and 84 are waiting. If the trailer between the two bursts is lost, the 128 segments arrive
in 44 beats and 85 are waiting.

The map lookup delays the arrivals and the writes by the same number of cycles, so it moves the peak
but does not raise it. It only adds its latency to the time at which a slice's last segment is
written.

Three registers follow the queue on the way to a buffer: the head register behind the queue's read
multiplexer, the expander's write register, and, for the bank in the other row, the write stage
beside that bank (section Write stages). The queue gives up an entry when it loads the head
register, and none of the three can hold a segment back, because a buffer always takes a write. Like
the lookup, they therefore add to the time at which a slice's last segment is written, two cycles at
the bank of the expander's own row and three at the other, and nothing to the depth.

Each queue therefore holds at least 2S - 2 ceil(S/3) + 1 segments, 85 at S = 64 (65 at L = 12). The
queue is empty again 85 cycles after the second burst, long before the next slice can send. If a sender
breaks the spacing rule and a hit finds too little room, counting the segments still in the lookup, the
hit is dropped and counted like a hit over the limit. The reference model does not predict this case.

Write stages
^^^^^^^^^^^^

Each expander writes into both banks. Its write register (``write_valid``, ``write_bank``,
``write_address``, ``write_data`` and the progress ``written_valid``, ``written``) is placed beside
its queue at the west end of its row, and each buffer port takes a write through a bank select and
the write-first arbitration into its pin registers and read engine. That logic takes about 1.6 ns at
the slow corner (the chunk reader synthesized alone, without wire, estimate). Buffered wire from a
register takes about 0.3 ns plus 0.9 ns a millimetre there, with clock-to-Q, 12% added wire
capacitance and 5% derate (``sg13g2_buf_4`` every 300 um on the flow's mean wire, timed alone,
estimate), and the capture flop's setup is about 0.4 ns. A cycle leaves 6.94 ns after the setup
uncertainty, so one register at the expander would reach a register over about 7 mm of bare wire.

The wire runs from the expander's drain registers, beside which its write register belongs, to the
buffer's pin registers, measured along the die's axes on the placement of run r14:

.. list-table::
   :header-rows: 1

   * - port
     - wire
     - path with the expander's register only
     - write stage
   * - U into bank A
     - 1.0 mm
     - 3.2 ns
     - none
   * - V into bank B
     - 1.7 mm
     - 3.8 ns
     - none
   * - U into bank B
     - 2.5 mm
     - 4.5 ns
     - ``g_bank[1].u_feeder.g_u_stage.u_stage``
   * - V into bank A
     - 3.2 mm
     - 5.1 ns
     - ``g_bank[0].u_feeder.g_v_stage.u_stage``

The path figures hold only with the port's logic close to its pin registers and with both ends
clocked at once. In run r14 each read engine stood 1.1 to 1.7 mm east of its buffer's pins, which
adds about 1.1 ns, and the clock arrivals over the block's registers may spread over 0.6 ns (section
Clock tree across the levels). The ports of the expander's own row then keep 2.0 and 1.4 ns, which
covers a detour of most of their wire. Those of the other row keep 0.7 and 0.1 ns, less than a
detour of a quarter of their wire costs, and their wires cross between the rows through the crowded
west strip or a tile's Metal4 column, where the route of run r14 detoured. They therefore take a
write stage beside the bank. The stage registers the write and the progress together, so every read
still follows the write of its word, and the wire in front of it is bare, 3.5 ns at most. Its
instance names let the floorplan keep it beside the bank's buffer of its view.

Collection writer
^^^^^^^^^^^^^^^^^

The collection writer registers the beat, reads the geometry word of its channel (``u_geo_lo`` for
channels 0 to 255, ``u_geo_hi`` for 256 to 511), registers DOUT and writes the collection word into
the collection buffer at the hit's index. It handles one beat a cycle and needs no queue.

Buffers
-------

Slice s is written to bank ``s[0]`` (A for even slices, B for odd) in slot ``s[2:1]``. A buffer address
is the slot followed by the 6-bit entry. Bank A is ``u_seg_u_a``, ``u_seg_v_a`` and ``u_col_a``, bank B
the same with ``_b``. Tiles 0 and 2 read bank A and tiles 1 and 3 bank B. These six buffer reads are
the only SRAM traffic toward the tiles.

A slot is taken at the slice's first kept beat on any plane. It is freed once the sequencer has
passed the slice and, for a slice that was started, its tile has pulsed ``slice_done``. A dropped
slice is passed when its turn comes, which for a refused slice is once every plane has closed it.

At full load the end record of a slice leaves at most about 1,143 cycles after the last plane closes
it, or, for a slice that waits for its tile, after the end record of the tile's previous slice
(section Figures), and ``slice_done`` comes a few cycles before that. The slot is next wanted by
slice s+8. A leading plane can open s+8 right after its trailer of s+7, which comes at least
7 x 280 = 1,960 cycles after its trailer of s, and the beat reaches the slot check a few cycles
later. A plane that closes s d cycles after the first plane therefore leaves the slot free in time
while d + 1,143 stays within 1,960 cycles and the 8 to 10 cycles of those two latencies, that is
for d up to about 825 cycles. The interface asks for 800 cycles, which leaves about 25 cycles for
trailers spaced unevenly. With the planes 830 to 840 cycles apart and uneven spacing, bench runs
lost slices (design review, J2). The top bench loses no slice with one plane 800 cycles behind and
the bursts of every plane right after its previous trailer, which gives the longest slices
(``make top-cases``, runs skew, burst and jitter). A plane k slice periods behind
keeps about k + 5 slices in flight, one per slot, so the eight slots that two 256-word buffers per
view give cannot carry much more skew than that.

Within that bound a slot is still busy only when records back up behind a low ``rec_tready``, and the
slice that finds it busy is dropped and counted. The sequencer marks such a slice by bit 3 of its
number in its slot, which names it only while a slot never holds two refused slices. That holds while
no plane is eight or more slices ahead of another plane or of the sequencer. The senders keep the
first, and the sequencer keeps the second by dropping a slice that waits for its tile once a plane
has opened the slice seven after it. A plane eight or more slices behind another can have a slice
processed with hits missing and not counted.

Each buffer makes one access a cycle. A write goes first. The requests of the two tiles of a bank take
turns when both wait, and each is answered with its L words in a row, less the cycles that writes
take. The outcome at the ports is listed in the Akaroa-XS interface, section
Requests that meet.

Slice sequencer
---------------

The sequencer starts slices in order. It starts slice s when all of these hold:

* all three planes have closed s, and s was not dropped,
* tile ``s mod 4`` shows ``slice_idle``.

A slice whose tile is still busy waits for it. A slice that closes late runs into its tile's next
turn, and a tile wins back only a few tens of cycles a turn, so the next slice of that tile can wait
longer than a slice period. It is dropped only once some plane has opened the slice seven after it,
which with the senders' rules happens only while records back up behind a low ``rec_tready``. Waiting
longer would let the slice eight after it be refused while the waiting slice still owns the slot
(section Buffers).

With ``slice_start`` it sends the slice number, the kept counts of collection hits, U segments and
V segments, and the current TOL on ``cfg_tol``. These header registers load every cycle and hold
the slice's values in the cycle of ``slice_start``, the only cycle in which a tile or a bank reader
samples them; no enable has to reach them across the die. A dropped slice leaves its tile idle for
that turn. A slice closed with no hits is still started and ends with its end record. The top then sends the
slice's collection words once, in index order.

A plane has closed s once its closing beat has passed the drop rule of the expander or the collection
writer. Every hit of s went through the drop rule before that beat, which makes the kept counts final.
The collection writer has no queue, and every collection word of s has then been handed to its buffer
port. The segment queues, however, can still hold segments of s.

The bank feeders therefore answer a chunk request only with words that are already written. Each
segment queue reports the first slice whose segments it has not all written, from the marks that the
closes leave in the queue. The feeder sets a flag per tile one cycle after that report passes the
tile's slice and holds every request of the tile until then, which puts each read at least one cycle
after the write of its word. Waiting for the whole slice costs nothing against waiting for each
chunk. All segments of a started slice are already queued and are written back to back, and with
writes first no chunk of the slice could be read earlier. When only one tile of a bank can be
answered, it goes first. The flag holds until the tile's next start, because the report is void from
the rise of RUN to the first close, while slices of the old run may still be read. A mark reached in
the cycle in which a plane arms still sets the report, since a started slice of the stopped run may
be waiting for it. Each expander also reports when nothing is left behind its lookup, with the same
latency as its writes. Every segment of every closed slice is then written, whatever the slice
numbers, so the flag is set, and a started slice of the stopped run never waits for the next run's
first close.

Stop
^^^^

The sequencer takes the stop five cycles after RUN falls and records two limits from the trackers:
the first slice that is not closed on every plane, and the slice after the last one that any plane
kept. Slices before the first limit are started or dropped as usual. Those between the limits are
passed over at one every third cycle, which clears the kept counts and the poison mark of their
slots. Each of them that some plane kept is counted at once in ``DROP_SLICE``. The count joins the
three planes' ranges, from each plane's first kept slice to its open slice, because during bring-up
a lagging plane's open slice can lie more than one slice before a leading plane's first kept slice,
and the numbers between them were kept by no plane. A plane's range starts at its first kept slice
only until the plane has opened the slice 1,024 after it; from then on it starts at the lowest open
slice. Once the sequencer reaches the second limit it
is stopped, and it takes up the next run at that run's first common slice.

A run that never started is taken up from its first kept slice. If all three planes kept slices,
those before the first common slice are dropped and counted one by one, and the closed ones from
that slice on are started or dropped as usual. Otherwise every kept slice lies between the limits.

The planes arm again right after the stop, so the next run's slices can be kept while the stopped
run finishes. Until the sequencer turns to the new run, a slot is held by a slice in a tile and by
every slice that a stopped run still has to start or pass over. A slice of the new run is written
when its slot is free and it is less than eight slices after the run's first kept slice, and is
refused and later dropped and counted otherwise. This holds for any numbering of the new run. Its
refusals are marked apart from those of the stopped run, because the lap bit cannot tell two runs
apart, and they join the slot marks when the sequencer turns to the new run. A slice of the stopped
run that waits for its tile is dropped once a plane of the new run has opened the slice seven after
that run's first kept slice, so the new run finds its slots free in time.

If RUN falls again while the sequencer still has slices of stopped runs to start or pass over, the
run in between is stopped in the same way. If it has a closed slice from its first common slice on
in a slot that no earlier waiting run holds, its limits, its first common slice and its refusal
marks are queued, and its slices hold their slots. Once the sequencer has passed the last kept
slice of the run before it, it takes up the queued run as a run that never started. Queued runs are
taken up in the order of their stops. Each of them holds a slot that no earlier one holds, so the
queue of eight places never overflows. Each place is loaded through a clock gate of its own at the
stop that queues a run, and its limits have no reset, since a place is read only while its valid
bit is set. A run with no such slice, because it closed none or because
its closed slices were written to held slots and refused, has all its kept slices counted at once,
and the kept counts of the slots that only it wrote are cleared in the same cycle.

A slice can be dropped, or can finish without reading a chunk, while some of its segments are still
queued. They are written to the freed slot ahead of every segment of the slice eight later, which
rewrites each entry that it reads.

Tile
----

Lanes and banks
^^^^^^^^^^^^^^^

A tile holds two banks of L U lanes and three banks of L V lanes. A lane holds the coordinate, face
and charge of one segment. A word is written into the lane named by its lane tag, in the bank named
by its bank tag, and every lane has a clock gate of its own, so a load clocks one lane a cycle.
Loading by a tagged shift chain, in which every lane captures the word tagged for it as in the tagged
linear array of "Novel VLSI Architecture for 1-D DCT Transform Based on Pseudo-Correlation
Structures", Section 3, is an accepted alternative. We keep the addressed write because the chain
would clock every lane of the bank for every word.

The used state of each induction view is kept per segment position of the slice, 4L bits a view, and
a position at or beyond the slice's segment count counts as used from the start. Each position also
has a link bit that says whether it carries the same hit as the position below. A link is found when
a word arrives right after the word of the position below it, by comparing their hit indices, so the
hit index itself is not kept in the lane. Because the positions of a hit are linked, a hit is used
exactly when its positions are marked, which is what the per-hit flags of the greedy order require.
The collection hits have a per-hit vector ``used_c`` of 64 bits, and the tile holds a hit store of
64 collection words.

Passes
^^^^^^

A slice with nc collection hits, nu U segments and nv V segments has NU = ceil(nu/L) U chunks,
NV = ceil(nv/L) V chunks and NU x NV passes. Pass k uses U chunk ``a = k div NV`` in U bank ``a mod 2``
and V chunk ``b = k mod NV`` in V bank ``k mod 3``, so the U chunk is the outer loop and the V chunk the
inner one. Each pass sweeps the collection hits in index order, one a cycle. A full slice has 16
passes of 64 hits. If nc, nu or nv is zero there are no passes, and the tile only sends the end record.

Every hit carries the bank numbers of its pass down the pipeline, with flags for the first hit of a
pass and the last hit of the slice. S1 and S3 read the lanes of their own hit's banks, so hits of two
passes can sit in the pipeline together and there is no bubble at a pass boundary. A bank is refilled
only after the last hit that uses it has left S3.

Chunk requests
^^^^^^^^^^^^^^

The tile pulls its chunks. It raises a request with the chunk number and the bank to fill, and the top
answers with exactly L words in lane order on that bank. Words never arrive unasked, so a stalled tile
never has a bank overwritten. The port rules are in the Akaroa-XS interface, section Tile ports.

* At ``slice_start`` the tile asks for U chunk 0 and for the V chunks of passes 0 and 1.
* The V chunk of pass k + 2 is requested when the bank of pass k - 1 is free, early in pass k. A V
  chunk is thus loaded during the two passes before its use, with at most two V requests outstanding.
* U chunk a + 1 is requested when U bank ``(a + 1) mod 2`` is free. It is loaded during the passes of
  U chunk a, with at most one U request outstanding.
* Collection words need no request. In the first pass S0 takes each one from the feed register in the
  cycle after it arrives, or from the hit store when the pass's chunks came later than the word.

Pipeline
^^^^^^^^

One collection hit enters every cycle.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S0
     - selects the hit's collection word, from the feed register in the first pass and from the hit
       store otherwise
   * - S1
     - reads its banks: row terms (expected sum minus each U coordinate) and U face match per U lane,
       V coordinate and face match per V lane
   * - S2
     - compare array of L x L pairs against the tolerance, registered candidate mask, ``used_c`` read
   * - S3
     - assigner, the single-cycle loop, and the chosen segments' fields read from the lanes and
       registered
   * - S4
     - record written into the record FIFO
   * - S5
     - record output register, own records first, then the west tile's

The compare in S2 takes row term d(i) and V coordinate v(j) and tests ``|v(j) - d(i)| <= TOL`` with
both faces equal to the hit's and both lanes valid. All arithmetic is on plain unsigned integers, with
d(i) kept signed so that no sum wraps.

Greedy order
^^^^^^^^^^^^

This is the bit-exact definition that the model and the RTL share. TOL is sampled at ``slice_start``.
SU and SV are the kept U and V segments in buffer order, C the kept collection hits in index order.
Chunk a is segments aL to aL + L - 1 (those below the count). All used flags are clear at the start
of a slice.

::

    for a in 0 .. NU-1:                      # U chunk, outer
      for b in 0 .. NV-1:                    # V chunk, inner, one pass
        for c in 0 .. nc-1:                  # collection hits in index order
          if used_c[c]: next c
          take the first (i, j) in row-major order (smallest lane i of U chunk a,
          then smallest lane j of V chunk b) with
              SU[aL+i].face == C[c].face and SV[bL+j].face == C[c].face
              and |SU[aL+i].coord + SV[bL+j].coord - C[c].sum| <= TOL
              and not used_u[SU[aL+i].hit] and not used_v[SV[bL+j].hit]
          if found:
              used_c[c] = used_u[SU[aL+i].hit] = used_v[SV[bL+j].hit] = 1
              send the crossing record
    send the end record (crossings, nc, nu, nv)

The record's face is the collection hit's face, and its induction charge is
``(U charge + V charge) >> 1``. Record fields are in the Akaroa-XS interface, section Record output.

Assigner
^^^^^^^^

The choice for hit c + 1 must see the used marks set for hit c, and c + 1 reaches S3 in the cycle after
c. Splitting the loop would need a bubble after every hit, which doubles the 1,024 compute cycles of a
full slice past the 1,120 available, or speculation over every outcome. The loop is therefore closed
in one cycle and given no timing exception. It is a module of its own whose only registers are the
loop state.

In one cycle the assigner does the following, where ``cand`` is the registered mask from S2 and
``u_used`` and ``v_used`` are the position marks of the chunks of its hit:

* ``free[i][j] = cand[i][j] and not u_used[i] and not v_used[j] and hit_free``
* for every row, the first free column, and at the same time the first row with any free column
* the chosen pair is the AND of the two, a row-major find-first with no row mux on the path
* the chosen U and V positions are marked, with every position that the link bits join to them

Because the segments of a hit are consecutive entries, positions with the same hit are at most two
apart. The mark of a position is therefore an OR of at most five terms from the chosen lane and the
link bits of its neighbors, not an index compare, and it reaches into the neighboring chunk where a
hit spans a chunk boundary. The marks are the loop state itself, so the first hit of a new pass reads
its chunk's marks directly and nothing is refilled at a pass boundary. A link found only after its
hit was taken, because the neighboring chunk arrived later, carries the mark along one position a
cycle, long before that chunk is used.

``hit_free`` is the collection hit's own used bit. It is read from ``used_c`` in S2, with the write of
that cycle forwarded, and not kept per lane, because a pass shorter than the pipeline brings a hit
back before its last result is known. The vector is written one cycle after the decision. A hit that
S3 took in the cycle before (a pass of one hit) is caught in S3 by a registered flag that it is the
same hit, ANDed with the loop's registered result.

The loop holds the chunk select of the marks, the mask AND, the two find-first trees, their AND, the
update and the buffering that the fanout limit of 8 forces, about 19 gate levels (estimate). After
0.2 ns uncertainty, clock-to-Q, setup and 5% derate it has about 5.9 ns (estimate). High-fanout loop flops
may be duplicated. The module is timed alone at the slow corner from the first synthesis, and its paths
are followed in the placed tile.

Records and the record FIFO
^^^^^^^^^^^^^^^^^^^^^^^^^^^

S4 writes the crossing record, built from the collection word carried down the pipeline and the segment
fields registered by S3, into the FIFO and counts it. After the last hit of the slice leaves S4, the
tile writes the end record into the same FIFO. It pulses ``slice_done`` once the end record is in the
FIFO and it reads no more words of the slice.

A pass assigns at most L records, because each takes a different U hit of its chunk, and the four
passes of a U chunk also assign at most L. A tile therefore sends at most L records in a burst, 2L
across a U-chunk boundary, and 2L + 1 across a slice boundary with the end record. The FIFO is sized
by the west tile of a row. While the east tile sends a burst of its own, the row link carries nothing
else, so the west tile keeps its whole burst until the east tile's FIFO is empty.

A hit is issued into S0 only if the FIFO has room for a record from every hit in flight and for the
end record. The FIFO must take 2L + 1 records without stopping the sweep while five hits (S0 to S4)
hold their reservations, so it has 2L + 6 entries (38 at L = 16). The sweep stops only when a hit
finds no room.

S5 and the row link
^^^^^^^^^^^^^^^^^^^

S5 loads its output register from the tile's own FIFO whenever it holds a record, and from the held
west record only when it does not. A west record waits with ``rec_in_ready`` low. The tile's own
latency is thus independent of what arrives on ``rec_in``.

The row link is a valid and ready handshake. ``rec_out_valid`` and ``rec_out_data`` come from the
output register and stay until the record is taken. ``rec_in_ready`` is a register that is high only
while the tile holds no west record, so a tile holds at most one and passes a west record at most
every second cycle. The merger answers tiles 2 and 3 in the same way. The west tiles' ``rec_in`` ports
are tied off at the top.

Record output
-------------

The merger takes one record a cycle from the two rows and alternates between them when both have one.
Its output stage is a two-entry register buffer that uses ``rec_tready`` directly and never passes it
to a tile, so the port follows
AXI4-Stream with registered ``rec_tvalid`` and ``rec_tdata``.

Records of up to four slices interleave on the output. Every record carries its slice number, every
started slice ends with exactly one end record, and ``rec_tlast`` is high on every beat. Within a slice
the records keep the greedy order, because a slice is handled by one tile and every stage passes its
records in order.

Throughput
----------

Each tile takes every fourth slice and so has 4 x 280 = 1,120 cycles per slice. A full slice needs
16 passes of 64 hits, 1,024 cycles. The rest is overhead (estimates at L = 16):

.. list-table::
   :header-rows: 1

   * - item
     - cycles
   * - ``slice_start`` to the first requests at the top
     - 2
   * - first U and V chunk, alone on the bank or alternating with the other tile
     - 21 to 37
   * - wait for the writes of the next slice of the bank (s + 2 or s + 4), when the slice starts as
       they begin
     - up to S + 3
   * - pipeline drain after the last hit
     - 6
   * - end record, ``slice_done`` and the next start
     - 4
   * - total
     - 33 to 49, or up to 116 with those writes

Without those writes that leaves at least 47 cycles for stalls. The derivations below show that there are none at full
load with ``rec_tready`` high, so the margin covers the estimates. A slice that starts late, because
one plane closed it late, delays the next slice of its tile, which waits for the tile rather than
being dropped. Every later turn wins back the unused margin, so the delay dies out within a few turns.

The writes of the next slice of the bank meet the first chunks of slice s when one plane closes s
about one or three slice periods after the others and the others send the hits of s + 2 or s + 4 as
a burst right after their previous trailer. Slice s then starts as that burst reaches the bank, and writes go first, so its first chunks wait
for up to S segment writes and the write stage behind them. The tile's time then exceeds its 1,120
cycles by up to about 20, but its next slice starts that much later against its own burst, which it
therefore meets partly written, so the delay does not grow from one turn to the next.

Bank read slots
^^^^^^^^^^^^^^^

Writes take priority on a buffer. A slice's segment writes end at most about 90 cycles after its
trailer (the queue depth, the lookup and the write registers), and the next slice of the same bank
starts writing only after the trailer of the slice between, at least 280 cycles after that trailer.
In any 128 cycles a buffer therefore sees at most S writes and leaves at least 128 - S read slots.

A tile consumes one V chunk of L words per pass. It asks for the chunk of pass k + 2 about three
cycles into pass k and needs it when the first hit of pass k + 2 reaches S1. In the worst case both
tiles of a bank ask just as a burst of S writes begins. Their 2L words are then read after the burst
and arrive by S + 2L + d cycles, where d (about 8, estimate) is the request and read latency. Requests
made during the burst are served after these, within their own two passes. The condition is

    S + 2L + d <= 128

which gives 104 cycles at L = 16 and 108 at L = 18, so no V chunk is late. U chunks are asked for once
per NV passes and collection words once per slice, which is far less. A slice with fewer hits has
shorter passes, but it also has fewer compute cycles. At worst every pass waits 2L cycles for its
V chunk, and 16 such passes with two write bursts stay well inside 1,120.

Record bursts
^^^^^^^^^^^^^

The output takes one record a cycle and a full slice has at most 64 crossings, so four tiles give at
most 256 records per 1,120 cycles. The worst case is all four tiles sending a 2L burst in the same
cycles. The merger then gives each row one cycle in two. Each east tile sends its own burst first and
holds about L at its peak, and each west tile holds its whole 2L until its east tile is empty. The 8L
records leave in 8L cycles. With the FIFO above no tile stalls, and the slowest west tile is empty
again 128 cycles after the burst at L = 16.

Figures
^^^^^^^

The testbenches print these figures, which the limits name.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - meaning
     - target
   * - ``slice_interval``
     - top, workload
     - longest time from a slice's last trailer to its last record, divided by four and rounded up
     - 280 or less
   * - ``input_stall_cycles``
     - top, workload
     - cycles after reset with any ``hit_*_tready`` low
     - 0
   * - ``dropped_hits``
     - top, workload
     - sum of the drop counters, read over APB at the end
     - 0
   * - ``record_latency``
     - tile, latency
     - worst record latency as defined below, with older records arriving on ``rec_in`` throughout
     - 6 or less

The workload offers full slices (64 collection hits, S segments per view, about a third of the U and V
hits wrapped) at one slice per 280 cycles for at least 24 slices, with ``rec_tready`` high. It
includes write bursts of S segments aligned with pass boundaries of the reading tile, the burst pair
of the segment queue derivation on both views, and crossings placed so that all four tiles send 2L
bursts together.

Note that ``slice_interval`` counts latency as well as rate. A slice starts about 6 cycles after its
last trailer when its tile is free. When its segments arrive as a burst just before the trailer, the last of them is
written about 45 cycles after the trailer, since one of its two views passes a write stage. Writes
go first, so the tile reads its first chunks only after that, but its start and first requests are
already done. With the worst overhead above, the last record then leaves at most about 1,116 cycles
after the trailer, which rounds to 279 (estimate). Any record backlog at the slice's end comes on
top. The tile's own time per slice, which now includes the wait for the burst, stays under 1,120
cycles in that case.

With one plane about a slice period behind and the bursts of the others right after their previous
trailer, the first chunks also wait for the writes of slice s + 2 on their bank (section Throughput). The first
record then leaves about 111 cycles after the slice's last trailer, against about 40 with the planes
in step, and the last record up to 1,143 cycles after it (top bench, ``make top-cases``, run burst:
the collection plane 253 to 269 cycles behind, 100 slices). The delay is the same in the first and
the second half of the run, so the slice rate holds and no slice or hit is lost. ``slice_interval``
is defined on the workload, whose planes are in step.

Latency
^^^^^^^

We count a hit as tested in the cycle in which it is in S0 of the pass that assigns it. In the first
pass this is the cycle after the top presents its collection word, as the Akaroa-XS interface states
in section Record latency. S3 registers the record's segment fields, S4 writes the record into the
FIFO and S5 loads it into the output register in the next cycle. With ``rec_out_ready`` high it is on
``rec_out`` in the sixth cycle after S0, which is the limit. Records on ``rec_in`` never delay it,
because S5 sends the tile's own records first.

Clocks, resets and modes
------------------------

``clk`` runs everything but the APB slave, at 7.14 ns in the ``func`` mode and 40 ns in the ``shift``
mode. ``pclk`` runs the APB slave and its side of the handshake at 20 ns, asynchronous to ``clk``. The
only paths between the two domains are the handshake, the reset status and the test clock mux.

Resets
^^^^^^

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer
(``akaroa_reset_sync``) in their own domain. The top sends each tile a registered copy of its
synchronized ``rst_n``, placed at the tile, and the tile passes it through a synchronizer of its own.
Assertion reaches every flop at once through the asynchronous clears. Release reaches the top's logic
two ``clk`` edges after the port rises and the tiles three edges later. Flops without reset hold data
only (lanes, queue and FIFO entries, the hit store) and are never read before they are written.

What each reset clears, its minimum length and what the ports do meanwhile are in the Akaroa-XS
interface, section Clocks and resets. The lengths follow from the handshake.

* The ``clk`` domain drives a ready flag, cleared by ``rst_n`` and set after release, that the ``pclk``
  side samples through a two-stage synchronizer. A low level is caught for sure within two ``pclk``
  edges, passes the second stage at the third, and the ``pclk`` side drops a pending request at the
  fourth. A ``rst_n`` of 4 ``pclk`` cycles thus ends only after the request is low, so the released
  ``clk`` side can never see and replay a stale request.
* Nothing inside the ``clk`` domain needs more than the minimum pulse width of its reset pins, because
  every control flop is cleared asynchronously and the release chain holds reset for two more cycles
  at the top and five in the tiles. The 16 ``clk`` cycles are margin over that chain.
* A ``presetn`` of 4 ``pclk`` cycles clears the request at once. The ``clk`` side sees it fall within
  three ``clk`` edges and drops its acknowledge at the fourth, 29 ns in all, which is long before the
  ``pclk`` side is released and samples the acknowledge again.

Each reset alone leaves the other domain running. During ``rst_n`` the ``pclk`` side answers every
``clk``-domain access with PSLVERR and aborts one that is waiting, while ID still reads. It sees the
ready flag rise within three ``pclk`` edges after the ``clk`` domain is released, and such accesses end
with PSLVERR until then. During
``presetn`` the ``clk`` side finishes any access it has started, and the answer is lost. RUN, TOL and
the counters live in the ``clk`` domain and are reset only by ``rst_n``, so a ``presetn`` pulse leaves a
running solver alone.

Handshake
^^^^^^^^^

Every APB access to a ``clk``-domain address crosses a four-phase request and acknowledge handshake
with held data. The ``pclk`` side holds address, direction and write data, then raises the request.
The ``clk`` side synchronizes it, makes the access, holds the read data and the error flag, then raises
the acknowledge. The ``pclk`` side synchronizes the acknowledge, ends the APB access and drops its
request, and the ``clk`` side then drops its acknowledge. An access ends about six ``pclk`` cycles
after it starts, and the next can start about four cycles later (estimates).

A table access is granted in the ``clk`` domain only when RUN is low and STATUS.IDLE is high, as the
Akaroa-XS interface states in section Table access and the solver. Register writes and reads are
always granted.

Each crossing path (request, acknowledge, held data, ready flag) has a ``set_max_delay
-ignore_clock_latency`` of one ``clk`` period and a ``set_false_path -hold`` in ``func``. There are no
clock groups. The held data are stable one destination period before the request can be seen, so the
bound is safe in both directions.

Test mode and scan
^^^^^^^^^^^^^^^^^^

* ``test_mode`` selects ``clk`` for the ``pclk`` flops through ``akaroa_clock_mux``, so every chain runs
  on one clock. The ``pclk`` flops take it behind the mux, on a tree of their own, so a chain passes to
  them through a lockup latch (``sg13g2_dllrq_1``, open while the launching clock is low, reset tied
  high) and never back.
* While ``test_mode`` is high every asynchronous reset comes straight from its port (``rst_n`` or
  ``presetn``) through a mux after the last reset flop, at the top and in the tile, so shifting never
  resets a chain. The top's copy to the tiles is then the port itself.
* Scan is full scan. Each tile has four chains and the top's own logic four, stitched by placement.
  The top brings all twenty out on ``scan_in[19:0]`` and ``scan_out[19:0]``. Chains 0 to 3 are the
  top's, and tile k's chains 0 to 3 are the top's chains 4 + 4k to 7 + 4k.
* Clock gates are ``sg13g2_slgcp_1`` behind ``akaroa_clock_gate``, with the test enable on ``scan_en``.
* No chain ends on a synchronizer's first stage, so the scan-out wire never loads a stage that may
  be settling.
* SRAMs are in no chain. Shifting drives their pins with chain data, so the tables must be loaded again
  after any use of ``test_mode``.

Timing modes
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk``
     - case analysis
     - crossings
   * - ``func``
     - 7.14 ns, ``pclk`` 20 ns
     - ``test_mode`` and ``scan_en`` low
     - ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``
   * - ``shift``
     - 40 ns (25 MHz)
     - ``test_mode``, ``rst_n`` and ``presetn`` high, ``scan_en`` free
     - none, every path timed on ``clk``

In ``shift`` the former ``pclk`` flops run on ``clk`` through their own tree. Leaving ``scan_en`` free
times the capture cycles as well as the shift, so the hold of paths between the two domains is checked
and repaired there, where they launch and capture on the same edge. The crossing exceptions apply only
in ``func``. In ``shift`` the scan ports have a budget of 10 ns in and out, and the functional ports
keep their ``func`` budgets.

Table reads have two multicycle paths into ``response_data`` in ``func``, each with a hold multiplier
one less than its setup multiplier. From the select registers (``table_field``, ``table_address[8]``,
``read_map_u_q``, ``read_geometry_q``), which load only at the IDLE edge that sees the request, the window is five cycles, because the
read takes ``table_value`` when the wait count has run down from 4. From the table word registers
(``map_u_word``, ``map_v_word``, ``geo_low_word``, ``geo_high_word``) it is two cycles, because they
load from the SRAM three edges after IDLE and not again before the capture. ``shift`` has neither,
since its capture cycle follows a scan load and not a table read.

The port budgets in ``func`` are those of the limits: hit inputs 3.2 ns, record port 2.9 ns, APB 10 ns
on ``pclk``. Uncertainty is 200 ps for setup and 50 ps for hold, with 5% derates early and late.

Tile port budgets
^^^^^^^^^^^^^^^^^

Every tile output comes from a register, and every input goes straight into one except ``clk``,
``test_mode``, the scan ports, ``rec_in_valid`` and ``rec_out_ready``. A budget splits one ``clk``
period between the tile's path from pin to register and the top's path with the wire. The tile's budgets
are the project's own and leave the wire to the top.

* ``feed_u_data``, ``feed_v_data`` and ``feed_c_data`` carry SRAM read data, which comes 5.1 to 5.3 ns
  after the clock at the slow corner, so the tile keeps only its input buffer and the feed register.
* ``feed_*_valid``, ``feed_*_bank``, ``feed_*_lane`` and ``feed_c_index`` come from the bank's feeder
  registers beside the SRAM row, and the requests go back to them.
* ``slice_*`` and ``cfg_tol`` come from the sequencer in the west strip, up to about 3 mm away for the
  east tiles.
* ``rec_in_*`` and ``rec_out_*`` meet the neighboring tile or the merger across a channel of 30 um or
  less. ``rec_in_valid`` and ``rec_out_ready`` drive the handshake logic before a register, so they get
  the larger share of the period. For tiles 2 and 3 the merger's ready depends on the tile's own
  ``rec_out_valid``, so that path leaves the tile and returns within one cycle.

The figures are those of the tile's ``func`` constraints. The tile's timing views are written for a
sharp edge at each input, and the input buffers behind the pins slow by about a quarter of any extra
input slew. On run r25's route the top drove 381 of the tile's 852 input pins with edges over 0.5 ns,
up to 2.25 ns, and an SRAM word reached tile 1 at 1.75 ns, 0.34 ns late in the flat timing while the
top's own timing met. The views therefore carry a transition limit of 0.5 ns at every input but
``clk``, which the top's repair holds and its sign-off checks.

Clock tree across the levels
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each level is signed off alone, and the top sees a tile only through its timing view, so the
clock between the levels is held by limits of the project's own, checked in flat timing of the
whole block. The port budgets of both levels count from the mean clock arrival at their registers,
and sign-off allows a register on a port path to stand 300 ps from that mean (2% of the period is
less), or 500 ps with macros. A tile pin is a port of both levels, so we hold the real register
pairs across it to the same figures.

.. list-table::
   :header-rows: 1

   * - figure, at the slow and fast corner in ``func``
     - limit
   * - clock arrival of two registers on a path across a tile boundary
     - 300 ps apart, 500 ps with an SRAM at one end
   * - mean arrival at a tile's registers against the mean at the top's own
     - 50 ps, the hold uncertainty, which is the only allowance either level carries for skew that
       neither sees
   * - spread of arrivals over every register of the block
     - 600 ps, twice the allowance on each side of the mean
   * - an SRAM clock pin against the mean of the block
     - 500 ps

The SRAMs need 0.78 to 1.08 ns of hold on their inputs at the slow corner (the bit mask the most),
against setup times below zero on the data and address inputs (0.31 to 0.85 ns on the enables), so
each SRAM clock pin gets a buffer beside it, fed from the
register tree buffer within 600 um whose arrival, with the wire and that buffer, comes closest to
400 ps ahead of the mean arrival at the top's registers, within the 500 ps above. At 450 ps, the
route moved u_map_v to 620 ps ahead of the block's mean (run r25). Only level buffers and repeaters
with no clock gate above them serve, and no leaf, stage or pad buffer, so an SRAM's clock never stops
with a gate's enable. The SRAM's buffer stands beside that tree buffer and drives the wire to the
SRAM itself: hung at the SRAM from a pad buffer 500 um away, one SRAM's wire took that pad from 0.31 ns
at the tree stage's estimate to 0.45 ns routed, and the 28 registers below it became the latest of
the top (trial t12, run r27). The tree buffers within 200 um of an SRAM are leaves that come after the mean, and
SRAMs hung on them were clocked 0.2 to 0.5 ns after it (run r10).

The top plans its own tree (flow/clock_plan.tcl). The tree builder put the top's 300 clock gates on
a tree of their own with the free registers behind it, padded to match. Its trees were 14 levels and
4.2 ns deep at the slow corner, spread the free registers over 1.1 ns, and left 1,418 hold buffers to
repair (run r14). The planned tree works from the data flow instead:

* Every register belongs to a leaf group of at most eight and no wider or taller than 100 um, driven
  by a leaf buffer at the group's middle; registers on either side of a tile row never share a leaf.
  A clock gate drives the leaf buffers of its own registers, and a free leaf buffer gets a stage
  buffer in the gate's place, so every register sits below the same number of levels. Grouped by
  count alone, 110 of 972 leaf nets ran wider than 150 um or taller than 100 um, and the clock pin
  slew reached 623 ps (run r18; 131 ps in run r22).
* A clock gate whose registers spread wider than 200 um is copied over each compact group, with the
  same enable and test enable, and each copy stands at the middle of its registers. A gate with more
  than two leaf groups drives a subtree of its own.
* The gates and stage buffers are the sinks of the levels above. These split a set first across a
  tile row where its sinks lie on both sides of one (a gap of over 300 um), else at the median along
  its longer side, each buffer midway between its two loads with a repeater every 400 um, so that
  every path from the clock port has the same number of buffers; a half that needs fewer levels gets
  one chain over its top. North and south thus join only near the top of the tree.
* At the slow corner the gates and stage buffers are brought to the 85th percentile of their
  registers' mean arrivals in rounds: a late one is lifted one level up the tree, and early ones get
  pad buffers, shared along the tree: each tree buffer takes as many pads as the least lead of all
  the elements below it allows, from the top down. Padded one element at a time, the expanders'
  region took 1,670 pads, and legalization moved their logic up to 650 um (run r21). Brought to the
  median, 361 of 783 elements were lifted onto nets up to 1.3 mm wide, the latest stayed 0.42 ns
  over the target, and the registers spread over 0.51 ns at the estimate and 0.84 ns routed (trial
  t12); at the 85th percentile they spread over 0.23 ns at the estimate, for 0.32 ns more insertion
  and 441 more tree cells (trial c2, run r27).
* The tiles' clock pins get a branch of their own, padded until the tiles' registers meet the top's on
  average, less 115 ps: routed, the tiles' registers came that much later against the top's than the
  tree stage's estimate (run r25). Each SRAM is hung as described above. The test clock mux's clk input is hung where clk
  arrives the pclk tree's latency ahead of the registers, so that the pclk registers shift with the
  rest in shift mode, reaching up to 600 um for a tap early enough. Once hung, each SRAM's and the
  mux's arrival is measured, for up to four rounds: a pin more than 0.05 ns late moves to the latest
  tree buffer that still brings it in, an early one gets pads.
* Once the tree is legalized, its cells and the registers stay where they are while repair and hold
  buffers are legalized, so that only logic moves in a crowded area.
* The first ECO round sets the tiles' branch to the top's mean on the route's own extraction, with
  the pad cell that comes nearest, and pads each SRAM tap that stands more than its lead ahead of
  the block's mean (flow/clock_eco.tcl). Routed, the arrivals move by region against the tree
  stage's estimate (-0.17 to +0.33 ns on trial t10, run r25), and a late tail of registers in the
  bands rides on whole upper branches, whose long wires an ECO can't shorten. Padding the early
  side of the tree up to 0.35 ns below the latest element took the top's registers on t10's route
  from 0.76 to 0.52 ns of spread before the round's route, with pads in 542 places, but 0.78 ns
  after it, since many pads found room only far from their loads, and the route left 102
  violations where it had left 27 without them (trial e5, run r26). The round does not pad the
  elements.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_map_u``, ``u_map_v``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - channel map, three 16-bit fields per channel
   * - ``u_geo_lo``, ``u_geo_hi``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - geometry table, collection wires 0 to 255 and 256 to 511
   * - ``u_seg_u_a``, ``u_seg_u_b``, ``u_seg_v_a``, ``u_seg_v_b``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - segment buffers
   * - ``u_col_a``, ``u_col_b``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - collection buffers

Every macro sits behind ``akaroa_sram_256x32`` or ``akaroa_sram_256x48``. A_DLY is tied high as the
kit's datasheet requires, and the BIST port is held off. Map fields are written with the bit mask.
All inputs of a macro come from registers.

Read data comes 5.1 to 5.3 ns after the clock at the slow corner with a light load (kit Liberty, the
256x48 being the slower), and it rises with load. DOUT therefore goes through no logic before its
first register. That register sits beside the macro for the tables and is the tile's feed register
for the buffers.

Tables and reset
^^^^^^^^^^^^^^^^

The tables must be loaded again after every ``rst_n``. When ``rst_n`` falls, the registers that drive a
macro's enable, address and write pins clear at once, at any point of the cycle. If the macro is
enabled then, its pins change inside its setup and hold window, and a real macro can select more than
one row and disturb stored words. Timing analysis does not cover the asserting edge, and the RTL model
of the macro keeps its contents, so neither would show it. We do not guard the pins in hardware,
because software loads the tables after every reset anyway, together with TOL and RUN, which the
reset clears. The buffers need nothing, since every slice rewrites what it reads.

Floorplan
---------

Top level
^^^^^^^^^

The top is a 2:1 rectangle. The four tiles form a 2x2 block in the middle. Tiles 0 and 2 are the
north row and tiles 1 and 3 the south row, with tiles 0 and 1 to the west. Channels between tiles are
30 um at most. The south row is mirrored (MX), so every tile's feed pins face its bank.

The SRAMs stand in two rows along the north and south core edges, with their pin edge toward the
tiles across a halo of about 10 um. The kit's macros have their pins on the south edge, so north row
macros are placed unrotated (R0) and south row macros mirrored (MX). Each row stands 7.56 um outside
the core, in the 11.34 um margin between the core and the die edge, and its keep-out reaches
17.56 um from the pin edge into the core, to the line that a 10 um halo at the core edge would give:
the cells keep the same area, and the wiring between the SRAM pins and the tiles gains 7.56 um. The
bands carry the feed nets east and west, each a register's output to one pin on each tile of the
bank, 1,688 um apart (the tiles are identical and not mirrored east to west). Across one cut of the
south band 190 nets run wholly inside it, where Metal3 and Metal5 gave about 160 tracks over the
42 um from the SRAM pins to the tile before the move, and about 190 over its 49.56 um since. On run r22's clock tree, the lift with all of Metal3 left to the
router took the global route's overflow from 276 to 61; on a new placement it left 231, and 89 with
Metal1 (section Layers and power grid; run r23).

* The north row holds ``u_map_u``, ``u_geo_lo`` and bank A, the south row ``u_map_v``, ``u_geo_hi`` and
  bank B.
* A bank stands over the feed pins of its two tiles, U buffer to the west, collection buffer to the
  east. The channel map stands to the west of the bank and the geometry half to the east.
* Macros in a row stand 60 um apart to leave routing to their pins.

The channel between the tile rows carries the slice buses from the sequencer in the west strip to
the channel-side pins of all four tiles, and in its west half every wire to the east tiles. From
100 um east of the west tiles' channel-side pins to the column channel, placement and its repair
keep out of it; the keep-out goes at the clock tree stage, whose buffers join the north and south
halves of the tree there. On trial t10's global route (run r23) the wires that found no room in
that half went down into the tiles on Metal4 outside the tiles' corridors, which was most of the
overflow, and the detailed route left them as Metal5 shorts across a tile's first supply strap (run
r26); cells placed in the channel, such as gates 700 to 1,100 um east of the buffer that drove them,
added to its load. With the keep-out, the global route had no overflow (46 and 73 without it) and
the detailed route's main loop came down to 1 violation (trial t12, run r26). With the channel's
rows cut instead, legalization pushed the tree's joining buffers away and the tree spread over
2.1 ns.

DOUT of a buffer goes straight to the feed registers of both tiles of its bank. Each feed pin group
lies at the same place on every tile, one SRAM pitch (476.64 um) from the next, and a bank's buffers
stand midway between the two tiles' groups, so both tiles are equally far from each buffer, about
0.84 mm across and 42 um up from the middle of the buffer (estimate). The groups are 100 um wide, and
the bank offset (the V group's place east of the tile's middle) is the largest step of 20 um that
keeps the collection group 15 um inside the tile's east edge: 280 um, which leaves 22 um. The SRAM
rows then stand as far east as the pins allow. The rows then leave 767 um at their west ends and 267 um at their
east ends. They cannot use the east end as well: a bank 270 um further east than its pins would
leave the west tile 1.1 mm from it, and the feed budget has no room for the extra wire (flat timing
of run r14 left -0.17 to +0.25 ns on these paths).

Regions
^^^^^^^

There is no fixed logic band. Placement starts each unit in a region beside the pins and SRAMs that
it serves, and then places the whole top freely at a target density of 74%, which the placer raises
to what the cells need: at the RTL freeze 2bb3f9f they fill 79% of the area that placement may use
(run r36). One row in six of each feed band is kept free until the clock tree stage, for the leaf
buffers, pads and SRAM taps of the feed registers. The regions:

.. list-table::
   :header-rows: 1

   * - region
     - units
     - cell area (um2)
     - free area (um2)
     - density by area
     - after placement
   * - west strip north of the channel, north row end, band under ``u_map_u``
     - ``u_expander_u``, ``g_intake[0]``
     - 188,600
     - 243,600
     - 77%
     - 90.6%
   * - the same in the south
     - ``u_expander_v``, ``g_intake[1]``
     - 216,500
     - 243,600
     - 89%
     - 87.6%
   * - west strip at the channel, 150 um, and the channel's west end
     - ``u_sequencer``, ``g_intake[2]``
     - 126,700
     - 57,900
     - 219%
     - not a fence
   * - feed band of each row from the west strip to the east tiles' east edge, and the east
       strip's half beside it
     - ``g_bank[0]``, ``g_bank[1]``
     - 35,000, 40,900
     - 118,900 each
     - 29%, 34%
     - 74.2%, 71.5%
   * - south-east row end, beside the APB pins
     - ``u_control``, ``u_apb``
     - 20,900
     - 41,400
     - 50%
     - 91.2%
   * - north-east row end, beside ``u_geo_lo``
     - ``u_collection_writer``
     - 26,400
     - 41,600
     - 64%
     - not a fence
   * - east strip at the channel
     - ``u_merger`` and the record registers
     - 9,900
     - 62,000
     - 16%
     - not a fence
   * - bands under the maps and geometry halves
     - map and geometry words
     - not counted by unit
     - 10,900 to 15,600
     -
     - 58% to 66%

Cell areas are the placed cells of each unit, registers by name and logic by the unit of most of its
neighbours, on the placement of the RTL freeze 2bb3f9f with the flow of commit 1863f01 and the
tile's placed views (scripts/region_density.tcl, run r37, trial t0). The last column gives the cells
standing in each fence over its free area, with whatever else placement put there. No placement of
2bb3f9f has passed the tree stage (runs r36, r37).

The two expanders are 63% of the top's cells, and their maps stand at the west ends of the SRAM rows,
so their regions are the densest. The 65% that leaves the tree and hold buffers room within a few tens
of micrometres would take 0.62 mm2 in the west, against 0.55 mm2 that the west strip, the row ends,
the bands under the maps and the channel's west end hold. The east end, the east strip and the channel
have room that the expanders can't use without a long path to their maps.

The tree and the hold buffers therefore get room in other ways. The top's own tree puts a leaf buffer
over each group of eight registers and holds the tree and the registers in place while repair and
hold buffers are legalized, and a balanced tree needs fewer hold buffers, though the SRAMs' inputs
need hold delay whatever the tree (design review, G6). The figures that judge a floorplan are taken
after the tree and at global route, and recorded with each run: the largest legalization move, the
50 um bins over 85% cell density after hold repair, the hold buffers, the global route overflow and
setup at the slow corner with global route parasitics.

Tile pins
^^^^^^^^^

In the tile's own frame:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - north (toward the bank)
     - ``feed_u_*``, ``feed_v_*``, ``feed_c_*``
   * - south (toward the channel between rows)
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``slice_*``,
       ``cfg_tol``
   * - west
     - ``rec_in_*``
   * - east
     - ``rec_out_*``

The feed pins stand on the north edge in the order of the bank's buffers and one buffer pitch apart,
U to the west, V at the middle and collection to the east. The control pins are at the west end of
the south edge and the clock pin in its middle, so the four tiles' clock pins stand symmetric about
the center of the block. North and south edge pins are on
Metal2 and Metal4, west and east pins on Metal3.

Top pins
^^^^^^^^

Hit ports are on the west edge, record ports on the east edge, and APB, clocks, resets, test and scan
ports on the south edge. West and east pins are on Metal3, south pins on Metal2 and Metal4.

Layers and power grid
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - level
     - signals
     - grid
   * - tile
     - Metal1 to Metal4
     - Metal1 rails, sparse Metal4 straps tying them, Metal5 straps that are the tile's supply pins
   * - top
     - Metal1 to Metal5
     - Metal1 rails, Metal5 straps over the SRAMs, TopMetal1 straps over the whole core

Both levels route signals on Metal1 between the rails, with half of what the router finds free kept
for pin access. At the top it is free in the SRAMs' and tiles' keep-outs and between the rails where
the channels hold few cells, where the east-west wires run short of tracks. Clock nets start at
Metal2 at the top, and its global router weighs each layer's resistance, so that long nets keep off
Metal1.

Metal5 runs the same way as the rails, so the tile ties them through Metal4. The top has no
vertical signal layer over a tile of its own, so each tile leaves two columns of Metal4 free for the
top's north-south wires, 72 um wide at 442 um and 1350 um from its west edge, between the Metal4
ties. They line up through both tile rows, since the south row is mirrored about the x axis only. At the top, TopMetal1
crosses the tiles' Metal5 pins and the Metal5 grids over the SRAMs, which reach the macros' Metal4
supply pins. TopMetal2 is left to the chip.

The static drop limit of 3% per rail is shared between the levels, since their drops add. The tile
takes 1.5% from its Metal5 pins, and the top takes 1.5% from its TopMetal1 pins to the tiles' pins and
the cells of its own.

Outline
^^^^^^^

The outline was derived from the synthesized netlists of the first RTL freeze and is now frozen in
flow/plan.tcl (tile core height, top core), so that a later change of cell area moves the
utilization and not the die. The placed area of a level is its synthesized cell area with every flop replaced by its scan twin and
one tie cell for every eight tied pins. The tile's core holds that area at 54%, and the top's area
free of macros and halos holds the top's own cells at 56%. The core is then a 2:1 rectangle that
holds the four tiles with a 5 um halo each, the ten SRAMs with their 10 um halos and the top's free
area. The tiles take the height that the two SRAM rows, their halos, the two feed bands of 30 um
and the 30 um channel leave, and their width follows from their core area.

.. list-table::
   :header-rows: 1

   * - item
     - tile
     - top
   * - synthesized cells
     - 30,279
     - 18,681 (own logic)
   * - placed area with scan and ties (um2)
     - 622,288
     - 496,850
   * - utilization target
     - 54% of the core
     - 56% of the area free of macros and halos
   * - core (um)
     - 1648.32 x 699.30
     - 3556.80 x 1765.26
   * - die (um)
     - 1657.92 x 706.86
     - 3576.96 x 1787.94
   * - die area (mm2)
     - 1.172
     - 6.395

At the top the SRAMs with halos take 0.609 mm2 and the free area is 0.887 mm2. The bands between
the SRAM rows and the tiles come out 32.0 um tall, the west strip 170.6 um and the east strip
40.3 um wide, and the tile channels 29.8 um. The SRAM rows stand 767 um east of the west core edge
(section Top level),
which leaves the row ends room for the expanders beside the channel maps. These figures come from
the synthesis of the frozen RTL, commit 47f80ae, with the top's state machines kept as written
(runs r10 and r11; the tile's from run r07).

RTL freeze
^^^^^^^^^^

The tile's RTL (rtl/tile, with rtl/lib and the package) is frozen at commit 47f80ae, whose last
change narrowed the feed words to the 26 bits that the tile reads. The top's RTL (rtl/top) is frozen
at commit a2aa171. Later changes are ECOs.

Runs r10 and r11 called for no RTL change, since the top's worst paths after placement had twelve to
fifteen gates and missed by 0.37 ns at most with ideal clocks. Run r14 then missed setup by 8.03 ns
at the slow corner from ``u_expander_v.u_hit_queue.read_pointer_q[1]`` to the register that the
netlist names ``g_bank[0].u_feeder.u_seg_v_port.write_data[16]``. That register is the V expander's
own write register (bit 6 of the charge, behind the hit queue's read multiplexer and the charge
select). The path stays in a box of 0.13 by 0.25 mm in the south-west corner, and its delay lies in
nets that the bounded route made long, two connections of 0.2 and 0.3 mm routed 1.32 and 1.26 mm
long and driven with slews up to 3 ns. The route, not the RTL, has to mend that path.

The same path shows a fault of the RTL with the flow, though. Synthesis names a register after the
first in order of the names of its output net, here the port of bank A's V buffer, and the floorplan
fences registers by their names. The write and progress registers of both expanders were therefore
fenced with bank A and ended anywhere between their expander and the east strip. In run r14 the V
expander's ``write_valid`` stood 2.4 mm east of its queue, and its paths into bank A's port missed by
up to 1.96 ns. The progress registers of both expanders stood in the east strip, 3.2 mm from the
queue pointers that drive them (-0.92 ns). Commits 0d4fffc and b6e85cc change two things:

* The expander's write registers are kept in synthesis, so they are named after the expander
  (``u_expander_v.write_valid``, ``u_expander_v.word_q`` and so on) and are placed with it.
* U writes into bank B and V writes into bank A take a write stage beside the bank (section Write
  stages). This adds a cycle to those writes.

The top gains 96 flops and 4,259 um2 of cell area (18,716 cells against 18,688 in the synthesis of
commit da18a7c). Commit bb57f51 keeps the collection writer's write registers in the same way, since
synthesis had named them after bank A's feeder as well; it changes no cell. The outline stays that of
the first freeze (section Outline), so the top's placed area with scan and ties, 503,395 um2, fills
56.7% of the free area instead of 56%.

Commit a2aa171 lets the sequencer's slice header load every cycle (section Slice sequencer). Its
clock gate's enable, ``start_now``, had to reach the gate and its 21 copies that the tree stage put
over the header's registers, which placement spreads beside their readers across the die; on trial c2's
route (run r27) that enable missed setup by 1.36 ns, and the first ECO round's sizing left it at
-0.889 ns. The synthesized top has 18,801 cells and 411,803 um2 (run r28), against 18,716 cells and
411,150 um2 for commit bb57f51 (run r23).

The next misses of run r14 also lie inside the expanders (-7.93 ns into ``u_expander_v.charge_q`` and
-7.30 ns into ``u_expander_u.head_q`` through the segment queue's read multiplexer), on nets of up to
320 fF in the crowded west. Should the floorplan not make room for the two expanders, the size of
their segment queues is the RTL item to revisit, with a review of its own. The top's rtl sign-off
check passed at the earlier freeze, since its state machines keep the RTL's encoding in synthesis,
and has not been run on the new freeze.

The plan's first estimate was 3.0 by 1.5 mm. The tile is 30,279 cells against an estimate of about
18,000, and the top's own logic 0.497 mm2 against 0.235 mm2, mostly in the two segment queues, so the
die is 42% larger than that estimate.

Lane count
^^^^^^^^^^

The planned lane count is L = 16, and 12 to 18 is acceptable. We synthesized the tile at four lane
counts with the slow Liberty, before scan replacement.

.. list-table::
   :header-rows: 1

   * - L
     - cells
     - flops
     - cells without buffers and inverters
   * - 12
     - 19,144
     - 5,218
     - 18,379
   * - 14
     - 22,076
     - 5,636
     - 21,425
   * - 16
     - 25,486
     - 6,060
     - 24,832
   * - 18
     - 28,965
     - 6,496
     - 28,115

L = 12 comes nearest the estimate of 18,000 cells a tile, but a slice then carries only 4L = 48
segments per view, fewer than the 64 at which the block must sustain the slice rate. We therefore keep
L = 16, the smallest count that carries 64 segments in four chunks, and accept a tile about 40% larger
than the estimate. The FIFO depth and the read slot condition above are met over the whole range.
