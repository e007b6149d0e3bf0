Akaroa-XS integration notes
===========================

Akaroa-XS is delivered as one hard block, ``akaroa_xs``, a rectangle of 3576.96 by 1787.94 um with
its hit ports on the west edge, its record port on the east edge and APB, clocks, resets and test on
the south edge. It contains four copies of the hardened tile ``akaroa_tile`` and ten SRAM macros of
the IHP SG13G2 kit. Ports, formats, registers and resets are specified in the Akaroa-XS interface,
and the design and its budgets in the Akaroa-XS specification.

Release 1.0 is commit ab7614a. Its tile is signed off and its top is not: ``signoff run --release``
fails the top on routing, DRC, LVS, antenna, slack, clocks and electrical (run r20, a clean
``make signoff`` that rebuilt runs r16 and r18 bit for bit). Figures below that come from the top's
layout were measured on run r14, whose detailed route was bounded at its second iteration, and are
provisional, except power, which is given for run r18, the release's own top. The views are rebuilt
by ``make handoff`` from whatever final databases the build holds, so these notes give the method
and the present figures, and the figures change with the next run. On run r20 ``make handoff``
wrote every view, ``make handoff-check`` passed and ``make power`` gave 167.3 mW, as on run r18.
Later commits change the top's clock tree and route (run r22), move the SRAM rows 7.56 um closer to
the north and south edges and route Metal1 at the top (run r23); their views have not been checked,
and ``make power`` has not been run on them.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final databases of both levels.
It also runs at the end of ``make signoff``. Each timing view and each corner's parasitics come from
a session of their own, with only that corner loaded.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``akaroa_xs.gds``
     - the whole block: the top's layout with the tiles, the kit's cells and the SRAM layouts merged in
   * - ``akaroa_xs.lef``
     - abstract: outline, signal pins with antenna areas, supply pins on TopMetal1, obstructions
   * - ``akaroa_xs_slow.lib``, ``akaroa_xs_typ.lib``, ``akaroa_xs_fast.lib``
     - timing models of the top in the ``func`` mode, with the latest clock-to-output arcs
   * - ``akaroa_xs_slow_early.lib``, ``akaroa_xs_typ_early.lib``, ``akaroa_xs_fast_early.lib``
     - the same models with the earliest clock-to-output arcs, for hold (``read_liberty -min``)
   * - ``akaroa_xs.v``, ``akaroa_tile.v``
     - netlists of the top (with the four tile instances) and of the tile, antenna diodes included
   * - ``akaroa_xs_CORNER.spef``, ``akaroa_tile_CORNER.spef``
     - parasitics of each level at each corner
   * - ``akaroa_xs.func.sdc``, ``akaroa_xs.shift.sdc``
     - the top's constraints for each mode, as plain SDC
   * - ``akaroa_tile.lef``, ``akaroa_tile_CORNER.lib``
     - the tile's abstract and timing views, as the top's build uses them

The GDS holds the layout of every cell that it names, so it streams without any other file. The
SRAM layouts are the kit's as shipped, with empty placeholder cells for their bit cells
(``RM_IHPSG13_1P_BITKIT_16x2_*``), which are kept by name. The GDS has no metal fill, which is left
to the chip. Sign-off checks the top's GDS with the kit's DRC deck but takes the tiles and the SRAMs
as black boxes and leaves density out, and the tile's own GDS passes it (run r12). We ran the kit's
metal and via rules (tables metal1, metaln, via1, vian, topvia1 and topmetal1, without density) on
the merged GDS of run r14 as a whole. They found 4,549 markers in ten rules, most of them Metal2
spacing of the bounded route (M2.b 3,708). 254 lie inside an SRAM or tile outline, and each touches a
wire or via of the top's own routing (150 of them M4.b), while the two SRAM layouts alone pass the
same rules. The GDS therefore does not pass DRC on run r14, partly where sign-off does not look.

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
     - parasitics
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - extracted capacitance raised by 12% (sign-off's maximum)
   * - typ
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal extraction
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``, the kit's fastest
     - extracted capacitance lowered by 12%

Resistance is nominal at every corner. The parasitics are OpenROAD's extraction with the flow's
rules, as the flow times the block. Sign-off extracts again with its own rules.

The timing models are written from ``akaroa_xs.func.sdc`` without its driving cells, because
OpenSTA's ``write_timing_model`` counts a driving cell into every arc (``sg13g2_buf_8`` on ``clk``
added 35 ps to every clock-to-output arc at the slow corner). Port delays, loads and derates do not
enter the arcs. A model's input checks and output arcs are relative to the clock pin of the
register that captures or launches them, so the APB ports relate to ``pclk`` and all others to
``clk``. The clock pins carry the block's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs.

The SDC files are the constraints of the repository read on the final database with the clock tree
propagated and written back by ``write_sdc``. Each port budget counts from the register whose clock
arrival lies nearest the mean of the block's registers at every corner, and is written with that
register as ``-reference_pin``. The files name only ports, clocks and pins of ``akaroa_xs.v``, and
source nothing.

The tile's views are copied as the top's build reads them. Every input but ``clk`` carries a
``max_transition`` of 0.5 ns: the arcs are written for a sharp edge, and a slower edge costs the
tile's input buffers time that the arcs do not show. They are written from the tile's nominal
extraction at every corner, not from the corner's capacitance. Written again from the slow and fast
parasitics of the hand-off for comparison, the tile's functional ports moved by up to 0.109 ns of
setup (``rec_out_ready``) and 0.087 ns of clock to output (``rec_out_data[31]``) at slow, and at
fast the outputs came up to 0.041 ns earlier (``rec_out_data[12]``) and the hold checks up to 0.021
ns tighter (``slice_hits[4]``). The tile's views are therefore optimistic by as much, and so is the
top's timing through them.

For timing in the ``shift`` mode, and for a flat check across the boundary, use the netlists, the
parasitics (``read_spef -path u_tileN`` for each tile) and the SDC. The Liberty models cover
``func`` only.

Checks of the views
^^^^^^^^^^^^^^^^^^^

``make handoff-check`` times each Liberty model in a wrapper against the block itself (the top's
netlist with the tile's views and the top's parasitics) at the same corner, with the same
constraints: the plain ``func`` SDC, each port delay counted from its clock's source, without
drivers or derates. It compares the worst setup and hold slack through every port. The view may be
pessimistic by any amount but optimistic by at most 5 ps. It also checks the abstract against the
layout: the outline, every pin shape on a pin shape of its layer under its label, and every signal
pin on its edge's layers. On run r14 it gave:

.. list-table:: View minus block, worst slack through a port, ns (run r14, provisional)
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - output setup
     - output hold, early view
   * - slow
     - 0.000
     - 0.000
     - 0.000 to +0.002
     - -0.002 to 0.000
   * - typ
     - 0.000
     - 0.000
     - 0.000 to +0.002
     - -0.001 to 0.000
   * - fast
     - 0.000
     - 0.000
     - 0.000 to +0.002
     - -0.002 to 0.000

Input checks agree to a tenth of a picosecond, and the output arcs to 2 ps, the view being at most
2 ps optimistic for setup on ``rec_tdata[51]``. Without the early views, hold at the chip would read
each output up to 0.487 ns late at the slow corner, 0.291 ns at typ and 0.177 ns at fast
(``apb_pslverr``, whose latest path starts at the ``pclk`` reset synchronizer and its earliest at
the APB slave's own register).

The reset ports are the exception. The block bounds ``rst_n`` and ``presetn`` with
``set_max_delay 7.14 -ignore_clock_latency``, and a check arc of a model cannot carry a bound that
ignores the clock's latency: the models' recovery arcs count from the clock pin, less the insertion
delay. Under the block's own bound the view reads ``rst_n`` 3.968 ns too optimistic at the slow
corner (2.552 ns at typ, 1.774 ns at fast) and ``presetn`` 0.743 ns (0.469, 0.312), so the check
reports these two and does not judge them. At the chip, time the reset ports on the models' arcs
against ``clk`` and ``pclk`` with their latency, or keep the wire to each reset pin within what the
block leaves of its 7.14 ns, 6.54 ns at the slow corner.

The abstract matched the layout: 305 pins, every shape on its pin layer and labelled, and the
outline equal to the layout's box. The check takes the tiles by their views, as the top's sign-off
does. Timing through the tiles' netlists across their boundaries is the flat timing check
(``make flat-timing``).

Pins and placement
------------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - west
     - ``hit_u_*``, ``hit_c_*``, ``hit_v_*`` (105 pins)
     - Metal3
   * - east
     - ``rec_*`` (67 pins)
     - Metal3
   * - south
     - ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out`` (131 pins)
     - Metal2, except ``test_mode``, ``scan_out[18]`` and ``scan_out[19]`` on Metal4

Each pin is 0.2 um wide and reaches 0.72 um into the block. The abstract obstructs Metal1 to Metal5
over the whole block, 2 um short of its edge where the pins are, and TopMetal1 everywhere but its
supply pins and 1.64 um around them. TopMetal2 is left to the chip, also over the block.

Within 2 um of the edge the abstract obstructs only the block's own wires (on run r14 these include
pieces of Metal5 routes near the west edge), so the chip reaches the pins from outside the block.
Keep the chip's cells 10 um from the block's edge, the margin that the block keeps between its edge
and its own rows. The pins then have room for the chip's input and output buffers, and the chip's
rails end clear of the block's pin wires. The SRAM rows stand closer, 3.78 um from the north and
south edges: they reach 7.56 um into that margin, so that the wiring between their pins and the
tiles has room (specification, section Top level).

Antennas at the edge
^^^^^^^^^^^^^^^^^^^^

The top puts no antenna diode at its own pins (the tile does at its inputs). The abstract gives each
input pin the gate area behind it (``ANTENNAGATEAREA``, the input buffers' gates from the kit's cell
views) and each output pin its driver's diffusion area (``ANTENNADIFFAREA``), so that the chip's
router can judge the wires that it joins to them and add diodes. ``test_mode`` also reaches the four
tiles' ``test_mode`` pins, whose gate area the tile's abstract does not give, but the tile protects
its inputs with diodes of its own. The areas leave out the block's own metal on the pin's net, so a
chip wire that ends close to the ratio may need a diode.

Clocks and latency
------------------

``clk`` runs the tiles, the SRAMs and all of the top but the APB slave, at 7.14 ns in ``func`` and
40 ns in ``shift``. ``pclk`` runs the APB slave at 20 ns, asynchronous to ``clk`` at any phase, and
nothing outside the block relates the two. Both trees are the block's own and start at the pins.

.. list-table:: Clock latency from the pin to the registers, ns (run r14, provisional)
   :header-rows: 1

   * - clock
     - corner
     - earliest
     - latest
     - mean, which the port budgets count from
   * - ``clk``
     - slow
     - 2.844
     - 4.803
     - 4.101
   * - ``clk``
     - typ
     - 1.801
     - 3.177
     - 2.615
   * - ``clk``
     - fast
     - 1.219
     - 2.221
     - 1.797
   * - ``pclk``
     - slow
     - 0.735
     - 1.191
     - 0.994
   * - ``pclk``
     - typ
     - 0.462
     - 0.757
     - 0.626
   * - ``pclk``
     - fast
     - 0.307
     - 0.507
     - 0.415

The earliest and latest are the models' clock tree path arcs. They take in the SRAM clock pins,
which are hung early on purpose, and the tiles' clock pins without the tiles' own insertion delay,
so their spread (1.96 ns at slow) is not the block's skew. Over the block's registers, the tiles'
included, the arrivals spread by 1.25 ns at slow on run r14 against the specification's 0.6 ns
(``make hierarchy-clocks``). ``make handoff`` writes the mean for each mode into
``build/handoff-work/akaroa_xs.MODE.latency.txt``. The chip balances its registers that talk to the
block against the mean, not against the pin. At the slow corner a register of the chip that
launches a hit beat is clocked 4.101 ns after the clock reaches the block's ``clk`` pin, and the
beat then has the 3.2 ns of its budget.

Port budgets
------------

A budget is the time outside the block, counted from the mean clock arrival at the block's
registers. The chip must launch each input so that it reaches the pin within the input budget after
that clock edge (and not before the minimum), and must take each output within the output budget,
its setup included.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input, max and min
     - output, max and min
     - load, driver
   * - ``hit_*``
     - ``clk``
     - 3.2 ns, 0.1 ns
     - 3.2 ns, 0 ns
     - 20 fF on ``hit_*_tready``, ``sg13g2_buf_2``
   * - ``rec_*``
     - ``clk``
     - 2.9 ns, 0.1 ns
     - 2.9 ns, 0 ns
     - 10 fF, ``sg13g2_buf_4``
   * - ``apb_*``
     - ``pclk``
     - 10 ns, 0.1 ns
     - 10 ns, 0 ns
     - 10 fF, ``sg13g2_buf_2``
   * - ``scan_*``
     - ``clk``
     - 10 ns in ``shift``, 3.5 ns in ``func``; 0.1 ns
     - the same; 0 ns
     - 10 fF, ``sg13g2_buf_2``
   * - ``rst_n``, ``presetn``
     - ``clk``, ``pclk``
     - 7.14 ns, bounded without clock latency, no hold
     -
     - ``sg13g2_buf_2``

The clock pins are driven by ``sg13g2_buf_8`` in the block's own timing. ``test_mode`` and
``scan_en`` are static in each mode and have no budget.

Resets
------

Both resets are active low, may be asserted at any time and are released through two-stage
synchronizers in their own domain. Either can be used alone. The minimum low times hold with both
clocks running:

.. list-table::
   :header-rows: 1

   * - port
     - domain
     - minimum low time
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles and 4 ``pclk`` cycles (114 ns in ``func``)
   * - ``presetn``
     - ``pclk``
     - 4 ``pclk`` cycles (80 ns)

What each reset clears and what the ports do meanwhile is given in the Akaroa-XS interface, section
Clocks and resets, and what software does afterwards under Bring-up below.

Scan
----

In the ``shift`` mode ``test_mode`` and ``scan_en`` are high, ``rst_n`` and ``presetn`` are held
high, and ``clk`` runs at 25 MHz. Every flop runs on ``clk`` then (a ``test_mode`` clock mux takes
the APB flops off ``pclk``), and no reset reaches a chain. Capture cycles have ``scan_en`` low with
``test_mode`` still high. Outside test both are tied low, and ``test_mode`` may change only while
both resets are asserted. Clock gates take ``scan_en`` as their test enable.

.. list-table:: Chains (top of run r14, tile of run r12)
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - chains
     - flops each
   * - 0 to 3
     - the top's own logic
     - 1,455
   * - 4 to 7
     - ``u_tile0``, its chains 0 to 3
     - 1,515
   * - 8 to 11
     - ``u_tile1``, its chains 0 to 3
     - 1,515
   * - 12 to 15
     - ``u_tile2``, its chains 0 to 3
     - 1,515
   * - 16 to 19
     - ``u_tile3``, its chains 0 to 3
     - 1,515

The chains are stitched by placement, so their order changes with every build, and the netlist gives
it. The SRAMs are in no chain, and shifting drives their pins with chain data, so the tables must be
loaded again after any scan test.

Power
-----

The block has one supply, ``VDD`` at 1.2 V nominal, and ground ``VSS``. The top's cells take them
from Metal1 rails, Metal5 straps cross the SRAMs' Metal4 supply pins, and TopMetal1 straps join the
rails, the Metal5 straps and the tiles' Metal5 supply pins. These TopMetal1 straps are the block's
supply pins. They are 2.2 um wide and run north to south over the core, ``VSS`` and ``VDD`` in turn
every 25.2 um (72 shapes of ``VDD``, 73 of ``VSS``). TopMetal2 belongs to the chip, whose straps
cross the block from west to east and drop onto every TopMetal1 strap with TopVia2. The SRAM pins
``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined to ``VDD`` and ``VSS`` inside.

The static drop limit of 3% per rail is shared between the levels, since their drops add: 1.5% in
the tile from its Metal5 pins, and 1.5% at the top from its TopMetal1 pins. Each level's figure is
measured with all of its own pins fed, the top's TopMetal1 shapes along their whole length. Tile
0.18% (run r12, signed off) and top 0.28% (run r14, provisional) add to 0.46%, so of a 3% budget
counted from the chip's supply the chip may spend 2.54% on run r14's figures, its own drop along the
TopMetal1 straps between its TopMetal2 straps included. The allocation itself leaves the chip
nothing, so the chip's share is an open item.

.. list-table:: Power at the typical corner on the top bench's workload, mW (run r18, provisional)
   :header-rows: 1

   * - part
     - power
   * - ``u_tile0``, ``u_tile1``, ``u_tile2``, ``u_tile3``
     - 29.10, 27.81, 28.91, 27.45
   * - the four tiles
     - 113.27
   * - the top's own logic, SRAMs included
     - 54.03
   * - the ten SRAMs
     - 8.97
   * - block
     - 167.30

``make power`` runs the top bench's workload (``+test=workload +seed=1``) on the hand-off netlists
of both levels in Verilator, without delays, and writes the switching activity as SAIF from the
``clk`` edge after RUN is set to the edge after the last record, 8,670 cycles (cycles 42,434 to
51,104, 61.9 us). Before that, the bench loads the tables while the hit inputs carry beats that the
block discards. OpenSTA then reads both netlists with the typical corner's cells and parasitics, the
corner at which sign-off judges power, and the ``func`` SDC, and annotates every pin from the SAIF (672,363 on
run r14, 100% on run r18). Glitches are not counted, since the simulation has no
delays. The tile figures are each tile's share of this one run (the tile of run r16), not the tile
bench's. Sign-off reports 214.85 mW for the top on run r18, over the bench's whole run with table
loading, and with each tile's figure from the tile's own bench (42.78 mW, run r16).

Bring-up
--------

At power-up:

#. Run both clocks, hold ``test_mode`` and ``scan_en`` low, and assert ``rst_n`` and ``presetn`` for at
   least their minimum lengths.
#. Release both. Read ID, which the APB slave answers on its own, then read STATUS until it ends
   without PSLVERR, which shows that the ``clk`` domain is out of reset.
#. Write every field of every channel of MAP_U and MAP_V, with the valid bit clear in unused fields,
   and all 512 GEOMETRY words, 2,048 writes in all. Every word must be written, because the tables
   are undefined after reset.
#. Write CTRL with the wanted TOL and RUN set.

The hit inputs need not pause. To change a table, clear RUN, read STATUS until IDLE is set, write
the table and set RUN again. After every ``rst_n`` steps 2 to 4 are run again. A ``presetn`` alone
needs nothing, and the solver runs on. The counters wrap at 16 bits, and at full load CROSSINGS
wraps about every 2 ms, so software that keeps totals reads it more often than that.

The senders' rules are in the Akaroa-XS interface, section Hit inputs. The clustering stage may hold
``rec_tready`` low for any time. Once the buffer slots are full, new slices are dropped and counted
in ``DROP_SLICE``. At full load the block sends at most 256 records in 1,120 cycles, so a consumer
that takes one record in four cycles on average keeps up.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - effect at the chip
     - status
   * - The top is not signed off: setup and hold misses, a detailed route bounded at its second
       iteration, DRC, LVS and antenna markers from that route
     - The views describe a block whose timing and layout will still change. Liberty arcs, clock
       latency at the pins and power are provisional.
     - open (runs r14 and r15)
   * - The top's clock tree spreads its registers over more than the 0.6 ns that the specification
       allows, and its mean insertion at slow moved from 4.10 ns (run r14) to about 3.4 ns (run r15)
     - The latency seen at the ``clk`` pin will change with the final tree.
     - open (run r15)
   * - The block's 3% static drop is split between its two levels, so the chip's own share is not set
     - On the measured drops (tile 0.18%, top 0.28%) the chip could spend 2.54%, but no figure is
       agreed.
     - open
   * - No antenna diodes at the top's own pins
     - The LEF carries the gate and diffusion areas of every signal pin, and the chip repairs antenna
       at the block's edge.
     - as designed
   * - No metal fill in the block's GDS
     - The chip's fill must cover the block's area.
     - open
   * - The bound on ``rst_n`` and ``presetn`` ignores clock latency, so no Liberty arc carries it
     - The chip constrains the reset inputs as described in section Resets.
     - as designed
   * - Views of run r14 were written with the tile's views from the nominal extraction at every corner
     - Up to 0.109 ns of setup optimism at slow on the tile's ports. The flow writes each corner's
       view from its own RC since run r16.
     - fixed for the next hand-off
