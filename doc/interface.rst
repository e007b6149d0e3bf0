Akaroa-XS interface
===================

Akaroa-XS takes the hits of one readout region on three AXI4-Stream inputs, finds the crossings of
collection hits with pairs of U and V wire segments, and sends one 64-bit record per crossing on an
AXI4-Stream output. Tables are loaded and counters read over APB. This note gives every port, beat,
record and register of the top level ``akaroa_xs`` and of the tile ``akaroa_tile``, what each reset
does, and the outcome wherever two requests meet on one resource. The algorithm itself, the pass
scheme and the derivations of sizes and budgets are in the Akaroa-XS specification.

The lane count ``L`` is the parameter ``LANES`` of ``akaroa_pkg``. Widths below are given for any
``L`` from 12 to 18.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - main clock, 7.14 ns in the ``func`` mode and 40 ns in the ``shift`` mode
   * - ``pclk``
     - in
     - APB clock, 20 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - reset of the ``clk`` domain, active low, asserted asynchronously
   * - ``presetn``
     - in
     - reset of the ``pclk`` domain, active low, asserted asynchronously
   * - ``test_mode``
     - in
     - high in the ``shift`` mode and during scan capture, low in normal operation
   * - ``scan_en``
     - in
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in[19:0]``
     - in
     - scan chain inputs, chains 0 to 3 in the top's own logic, chains 4 to 19 in the tiles
   * - ``scan_out[19:0]``
     - out
     - scan chain outputs, in the same order

Each reset is released through a two-stage synchronizer in its own domain. The minimum lengths
below hold with both clocks running. ``pclk`` may stop between APB accesses; the minimum length of
``rst_n`` still counts ``pclk`` cycles. The solver runs on while ``pclk`` is stopped.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``rst_n``
     - 16 ``clk`` cycles and 4 ``pclk`` cycles
     - the whole ``clk`` domain: RUN, tolerance, counters, plane trackers, expander queues, sequencer,
       feeders, merger and all four tiles. The contents of the channel maps and the geometry table
       are undefined afterwards and must be loaded again before RUN is set.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the APB slave and its side of the handshake. RUN, tolerance, counters and tables are kept,
       and a running solver is not disturbed.

While ``rst_n`` is low and until its synchronizer releases, ``hit_*_tready`` and ``rec_tvalid`` are
low and every APB access to a ``clk``-domain resource ends with PSLVERR. While ``presetn`` is low and
until its synchronizer releases, PREADY and PSLVERR are high, so any APB access ends at once with an
error and has no effect. An APB access that ``presetn`` cuts short may or may not take effect in the
``clk`` domain; its answer is lost.

Tables can also be disturbed when ``rst_n`` falls while an SRAM is enabled, because the asynchronous
assertion can change its pins inside the setup window. This is why the tables must be reloaded after
every ``rst_n``.

Hit inputs
----------

There is one AXI4-Stream input per plane: ``hit_u_*``, ``hit_v_*`` and ``hit_c_*``.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``hit_P_tvalid``
     - in
     - beat valid
   * - ``hit_P_tready``
     - out
     - high whenever the ``clk`` domain is out of reset; the input is never held off
   * - ``hit_P_tdata[31:0]``
     - in
     - hit beat
   * - ``hit_P_tlast``
     - in
     - marks a trailer beat

.. list-table:: Hit beat
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[9:0]``
     - charge
     - unsigned
   * - ``[18:10]``
     - channel
     - collection wire 0 to 511; U and V use ``[17:10]`` and ignore bit 18
   * - ``[31:19]``
     - tick
     - sample number; the slice is ``tick[12:2]`` and the tick in the slice is ``tick[1:0]``

A trailer beat (TLAST high) closes the slice that its tick names. Its charge and channel are
ignored. A beat of a later slice also closes every earlier slice of that plane, so a lost trailer
costs nothing. Slice numbers are 11 bits and are compared modulo 2048: slice ``a`` is later than
``b`` when ``(a - b) mod 2048`` lies in 1 to 1023.

The senders must keep these rules, which the throughput figures rest on:

* All three planes count ticks from the same origin, because slices are matched across the planes
  by number.
* On each plane, beats come in slice order, and the trailers of successive slices are at least
  280 ``clk`` cycles apart.
* Every plane closes every slice, also one in which it has no hits, because a slice is started only
  when all three planes have closed it.
* Every plane closes each slice at most 800 ``clk`` cycles after the first
  plane that closes it, because a buffer slot is held from the slice's first beat until its tile has
  finished it, and is wanted again eight slices later. A plane further behind costs slices, which are
  dropped and counted.
* No plane runs eight or more slices ahead of another, because the block then cannot tell apart the
  two slices of one slot that it refused, and can process one of them with hits missing.
* A slice carries at most 64 collection hits and at most ``S`` U segments and ``S`` V segments,
  where ``S`` is ``4L`` capped at 64. Hits beyond that are dropped and counted, as below.

Hit intake
^^^^^^^^^^

* While RUN is low every beat is accepted and discarded without being counted.
* After RUN rises, and after every release of ``rst_n`` (RUN is then low until software sets it),
  each plane discards its beats, uncounted, until it has closed one slice. A trailer closes its
  slice, and a hit of a slice later than the first beat seen closes every slice before it. The
  closing beat is discarded unless it is such a hit. The first slice that a plane keeps is thus
  received from its beginning, and the first hit seen closes nothing.
* The sequencer starts with the first slice that all three planes keep. A plane's kept slices
  before that one are dropped and counted in ``DROP_SLICE``. When a hit of a later slice arms a
  plane, the slices after that of the first beat seen count as kept, so each one before the first
  common slice is dropped and counted.
* A U or V hit is looked up in its channel map. Its segments are the valid fields of the map word,
  in field order 0, 1, 2. A hit whose segments would take the slice's segment count past ``S`` is
  dropped and counted in ``DROP_HIT_U`` or ``DROP_HIT_V``; a later hit of the same slice with fewer
  segments can still be kept. A hit whose map word has no valid field is dropped and counted the
  same way.
* A collection hit beyond the 64th of its slice is dropped and counted in ``DROP_HIT_C``.
* A hit beat of a slice earlier than the plane's open slice (the first slice it has not closed) is
  dropped and counted in the plane's ``DROP_HIT`` counter. This includes a hit that comes after
  its own slice's trailer. A trailer of a slice earlier than the open slice is ignored and not
  counted. A distance of exactly 1024 slices counts as earlier.
* A slice whose buffer slot still holds an unfinished slice is dropped whole and counted once in
  ``DROP_SLICE``; its hits are not counted again. Hits counted before their slice is dropped stay
  counted. A slice whose tile is still busy waits for it. If it still waits when some plane opens
  the slice seven after it, it is dropped and counted in the same way, so that the slice eight
  after it finds the slot free.
* The kept induction hits of a slice are numbered 0, 1, 2 and so on in arrival order on their plane
  (the hit index); the kept collection hits likewise. The segments of one hit are written to
  consecutive entries of the segment buffer, so lanes that carry the same hit are at most two
  lanes apart.

Record output
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``rec_tvalid``
     - out
     - record valid
   * - ``rec_tready``
     - in
     - may be held low for any time; records then wait in the tiles and the merger
   * - ``rec_tdata[63:0]``
     - out
     - record
   * - ``rec_tlast``
     - out
     - high on every beat: each record is a packet of one beat

Records of up to four slices interleave on the output, so every record carries its slice number.
Within one slice the crossing records come in the greedy order of the specification, and the end
record of the slice comes after all of them. Every slice that is started, even one with no hits,
ends with exactly one end record. Records of different slices have no fixed order.

.. list-table:: Crossing record (bit 63 low)
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[63]``
     - kind
     - 0
   * - ``[62:52]``
     - slice
     - slice number
   * - ``[51:50]``
     - tick
     - tick in the slice of the collection hit
   * - ``[49:41]``
     - channel
     - collection wire
   * - ``[40:31]``
     - charge
     - charge of the collection hit
   * - ``[30]``
     - face
     - face of all three hits
   * - ``[29:21]``
     - U coordinate
     - half-pitch coordinate of the U segment
   * - ``[20:12]``
     - V coordinate
     - half-pitch coordinate of the V segment
   * - ``[11:10]``
     - reserved
     - 0
   * - ``[9:0]``
     - induction charge
     - ``(U charge + V charge) >> 1``

.. list-table:: End record (bit 63 high)
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[63]``
     - kind
     - 1
   * - ``[62:52]``
     - slice
     - slice number
   * - ``[51:45]``
     - crossings
     - crossing records of the slice, 0 to 64
   * - ``[44:38]``
     - collection hits
     - kept collection hits of the slice, 0 to 64
   * - ``[37:31]``
     - U segments
     - kept U segments of the slice, 0 to ``S``
   * - ``[30:24]``
     - V segments
     - kept V segments of the slice, 0 to ``S``
   * - ``[23:0]``
     - reserved
     - 0

APB
---

The APB slave runs on ``pclk``. Addresses are byte addresses, and every register is a 32-bit word.
Accesses to ``clk``-domain resources cross a request and acknowledge handshake and take several
wait states.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``apb_psel``, ``apb_pwrite``
     - in
     - APB control; an access starts in the first ``pclk`` cycle with ``apb_psel`` high, and the
       master holds ``apb_psel``, ``apb_pwrite``, ``apb_paddr`` and ``apb_pwdata`` until
       ``apb_pready``
   * - ``apb_penable``
     - in
     - not read, since ``apb_pready`` alone ends an access
   * - ``apb_paddr[15:0]``
     - in
     - byte address; bits 1 and 0 are ignored
   * - ``apb_pwdata[31:0]``
     - in
     - write data
   * - ``apb_prdata[31:0]``
     - out
     - read data, valid in the last cycle of a read that ends without error
   * - ``apb_pready``
     - out
     - ends the access phase
   * - ``apb_pslverr``
     - out
     - error; a write that ends with an error has no effect

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - description
   * - ``0x0000``
     - ID
     - RO
     - ``pclk``
     - ``0x414B5853``
   * - ``0x0004``
     - CTRL
     - RW
     - ``clk``
     - bit 0 RUN, bit 1 TOL (tolerance of 0 or 1 half-pitch); other bits read 0
   * - ``0x0008``
     - STATUS
     - RO
     - ``clk``
     - bit 0 RUN, bit 1 IDLE (no slice received, queued, in a tile or in the merger); with RUN high,
       IDLE is high only while every plane is still arming
   * - ``0x0010``
     - DROP_HIT_U
     - RO
     - ``clk``
     - U hits dropped
   * - ``0x0014``
     - DROP_HIT_V
     - RO
     - ``clk``
     - V hits dropped
   * - ``0x0018``
     - DROP_HIT_C
     - RO
     - ``clk``
     - collection hits dropped
   * - ``0x001C``
     - DROP_SLICE
     - RO
     - ``clk``
     - slices dropped
   * - ``0x0020``
     - SLICES
     - RO
     - ``clk``
     - end records sent, counted when the record is taken on ``rec_*``
   * - ``0x0024``
     - CROSSINGS
     - RO
     - ``clk``
     - crossing records sent, counted when the record is taken on ``rec_*``
   * - ``0x0028``
     - CLEAR
     - WO
     - ``clk``
     - writing 1 to bit 0 clears the six counters above; reads 0
   * - ``0x1000`` + 16 ch + 4 k
     - MAP_U
     - RW
     - ``clk``, table
     - field ``k`` (0 to 2) of channel ``ch`` of the U channel map, bits ``[15:0]``; bits ``[31:16]``
       read 0 and are ignored on writes
   * - ``0x2000`` + 16 ch + 4 k
     - MAP_V
     - RW
     - ``clk``, table
     - the same for the V channel map; bits ``[31:16]`` read 0 and are ignored on writes
   * - ``0x3000`` + 4 w
     - GEOMETRY
     - RW
     - ``clk``, table
     - word of collection wire ``w`` (0 to 511)

The six counters are 16 bits wide, read as bits ``[15:0]``, and wrap. SLICES counts the end
records of empty slices too. A slice dropped at a stop is counted once in ``DROP_SLICE`` for each
slice number, and once more if the next run keeps it on some plane before that run's first common
slice. A write to a read-only register (ID, STATUS or a counter), and any access to another
address, including field 3 of a map channel, ends with PSLVERR. A write of 0 to CLEAR has no effect.

RUN is cleared by a write of CTRL. Hit beats taken at the ``clk`` edge at which RUN falls, or later,
are discarded, as while RUN is low. A slice that is partly received then is dropped and counted in
``DROP_SLICE``, and slices already closed on all three planes are processed to the end, unless the
rules of section Hit intake drop them. RUN may be set again at once. The planes then arm while
those slices are still processed, and the new run's slices are processed, or dropped and counted
as section Hit intake states, whatever their numbers. A slice of a stopped run that waits for its
tile is dropped and counted once some plane of the new run opens the slice seven after that run's
first kept slice, in place of the rule of section Hit intake, since the two runs can be numbered
apart. A run stopped in turn before the block has started or passed over every kept slice of the
earlier runs keeps its closed slices too, which are processed after those, run by run in the order
of the stops. TOL is sampled when a slice is started, so a change applies from the next slice that
starts.

.. list-table:: Channel map field (16 bits, three per channel)
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[8:0]``
     - coordinate
     - half-pitch coordinate of the wire segment
   * - ``[9]``
     - face
     - face of the segment
   * - ``[14:10]``
     - reserved
     - written as 0
   * - ``[15]``
     - valid
     - the field holds a segment

.. list-table:: Geometry word (32 bits, one per collection wire)
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[9:0]``
     - expected sum
     - expected U + V coordinate sum at this collection wire
   * - ``[10]``
     - face
     - face of the wire
   * - ``[31:11]``
     - reserved
     - written as 0; stored and read back as written

Table access and the solver
^^^^^^^^^^^^^^^^^^^^^^^^^^^

A table access is decided in the ``clk`` domain when its request arrives there. It is granted when
RUN is low and STATUS.IDLE is high, and it is otherwise answered with PSLVERR and has no effect.
Because the decision is taken in one domain, a table write and the start of a slice can never meet
on an SRAM. A table write that arrives in the cycle after a CTRL write has cleared RUN is refused
while slices are still being processed, and is granted once they are done.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - table access against the expanders or the collection writer
     - never meet; see above
   * - buffer write against a chunk or collection read on one buffer
     - the write goes first; the read waits. The two tiles of a bank alternate when both wait, by
       whole chunk requests on the segment buffers and word by word on the collection buffer
   * - chunk request of a slice whose segments are not all written yet
     - the request waits until they are, and the other tile of the bank is answered meanwhile
   * - records of two tiles in a row
     - the east tile sends its own record first and holds the west tile's record
   * - records of the two rows at the merger
     - the rows alternate when both have a record
   * - CTRL write and a slice start in one cycle
     - the slice is started with the old TOL
   * - APB access during ``rst_n``
     - PSLVERR for every ``clk``-domain address, and for up to three ``pclk`` cycles after its
       release, while ID still reads
   * - beats of the three planes in one cycle
     - they are independent, since each plane has its own intake and buffers, and a slice refused on
       several planes is counted once in ``DROP_SLICE``
   * - a counted event and a write of 1 to CLEAR in one cycle
     - the counter is cleared and the event is counted after the clear, so it reads 1
   * - a counted event and a read of that counter in one cycle
     - the read returns the count before the event
   * - two events of one counter in one cycle (a hit of a closed slice and a hit over the limit on
       one plane)
     - both are counted
   * - RUN falling and a hit beat taken at the same ``clk`` edge
     - the beat is discarded, even one that would close a slice
   * - ``slice_done`` of a slot's slice and the first kept beat of the slice eight later
     - the order is free: within the few cycles that the release takes to reach the writers, the new
       slice may find its slot busy and be dropped and counted, or find it free and be processed

Tile ports
----------

All tile inputs and outputs are registered on the tile side, except the clock, ``test_mode``, the
scan ports, ``rec_out_ready`` (it drives the FIFO pop) and ``slice_start`` (it drives the header
clock gates). Budgets for these ports are derived in the specification.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - as at the top; ``rst_n`` is the top's registered copy of its synchronized reset, and the
       top's port itself while ``test_mode`` is high
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - the tile's four chains
   * - ``cfg_tol``
     - in
     - tolerance, sampled with ``slice_start``
   * - ``slice_start``
     - in
     - one-cycle pulse that starts a slice; only while ``slice_idle`` is high
   * - ``slice_number[10:0]``
     - in
     - with ``slice_start``
   * - ``slice_hits[6:0]``, ``slice_useg[6:0]``, ``slice_vseg[6:0]``
     - in
     - with ``slice_start``: collection hits, U segments and V segments of the slice
   * - ``slice_idle``
     - out
     - high when the tile can take a new slice
   * - ``slice_done``
     - out
     - one-cycle pulse when the tile no longer reads the slice's buffers and its end record is
       in the record FIFO; the top then frees the buffer slot
   * - ``feed_u_req``, ``feed_v_req``
     - out
     - one-cycle request for a chunk
   * - ``feed_u_req_chunk[1:0]``, ``feed_v_req_chunk[1:0]``
     - out
     - chunk number with the request (chunk ``n`` is the slice's segments ``nL`` to ``nL + L - 1``)
   * - ``feed_u_req_bank``, ``feed_v_req_bank[1:0]``
     - out
     - lane bank to fill (U 0 or 1, V 0 to 2)
   * - ``feed_u_valid``, ``feed_v_valid``
     - in
     - a segment word for this tile
   * - ``feed_u_bank``, ``feed_v_bank[1:0]``, ``feed_u_lane``, ``feed_v_lane``
     - in
     - bank and lane of the word; lane is ``$clog2(L)`` bits
   * - ``feed_u_data[25:0]``, ``feed_v_data[25:0]``
     - in
     - segment fields of the buffer word (bits 25 to 0), straight from the SRAM
   * - ``feed_c_valid``, ``feed_c_index[5:0]``, ``feed_c_data[31:0]``
     - in
     - collection buffer word and its hit index
   * - ``rec_in_valid``, ``rec_in_ready``, ``rec_in_data[63:0]``
     - in, out, in
     - records of the west tile
   * - ``rec_out_valid``, ``rec_out_ready``, ``rec_out_data[63:0]``
     - out, in, out
     - records of this tile and of the west tile

A transfer on ``rec_in`` or ``rec_out`` takes place in a cycle in which valid and ready are both
high. ``rec_in_ready`` is registered. ``slice_idle`` falls in the cycle after ``slice_start``.

The top answers the requests of each view in request order and never interleaves the words of two
requests, because the tile learns which lanes carry the same hit from consecutive words. It
answers each request with exactly ``L`` words in lane order 0 to ``L - 1``, on a lane
bank chosen by the tile. It sends words for lanes at or beyond the slice's segment count too; the
tile ignores those lanes. A tile has at most one U request and two V requests outstanding, and
asks only for a bank that no hit in its pipeline still uses. The top sends the slice's collection
words once, in index order, after ``slice_start``.

.. list-table:: Segment buffer word
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[8:0]``
     - coordinate
     - from the channel map
   * - ``[9]``
     - face
     - from the channel map
   * - ``[19:10]``
     - charge
     - of the hit
   * - ``[25:20]``
     - hit index
     - of the hit in its slice and plane
   * - ``[31:26]``
     - reserved
     - 0

.. list-table:: Collection buffer word
   :header-rows: 1

   * - bits
     - field
     - description
   * - ``[9:0]``
     - expected sum
     - from the geometry table
   * - ``[10]``
     - face
     - from the geometry table
   * - ``[20:11]``
     - charge
     - of the hit
   * - ``[22:21]``
     - tick
     - tick in the slice
   * - ``[31:23]``
     - channel
     - collection wire

Record latency
^^^^^^^^^^^^^^

In the first pass of a slice, a collection word presented on ``feed_c`` in cycle ``t``, with both
chunks of the pass already loaded, is tested in cycle ``t + 1``. A record leaves ``rec_out`` within
6 cycles of the cycle in which its collection hit is tested in the pass that assigns it, with
``rec_out_ready`` high, whatever arrives on ``rec_in``.
