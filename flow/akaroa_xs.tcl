# SYNTHESIS
set top_module akaroa_xs
set hardened_blocks [list akaroa_tile $::env(TILE_OUT)]
set clock_period 7.14
set synth_options {-nofsm}      ;# state registers as written, which the RTL proof pairs by name

# FLOORPLAN
# Tile n stands in row n mod 2 (0 north) and column n div 2 (0 west).
set tile_master akaroa_tile
set tile_index {u_tile(\d+)}
# SRAM rows: each bank SRAM with the tile pins it feeds, the channel map west of the bank and the
# geometry half east of it, beside the collection buffer.
set sram_rows {
  north {west {*u_map_u*} bank {feed_u *u_seg_u_a* feed_v *u_seg_v_a* feed_c *u_col_a*} east {*u_geo_lo*}}
  south {west {*u_map_v*} bank {feed_u *u_seg_u_b* feed_v *u_seg_v_b* feed_c *u_col_b*} east {*u_geo_hi*}}
}

# Fences by row: the units kept beside the row's channel map.
set fences {
  north {u_expander_u g_intake[0]}
  south {u_expander_v g_intake[1]}
}
# The SRAM rows stand in the core's margin, this far outside the core, and their keep-out reaches as
# far into the core on the pin side as before: the cells keep the same room, and the wires between
# the SRAM pins and the tiles gain the lift. Run r22's global route sent its wires out of the feed
# bands onto Metal5 over the tiles' edges, where no wire can come down (the tiles block Metal2 to
# Metal4), because the bands' east-west demand (190 nets across one cut of the south band, most of
# them the 3-pin feed nets that span the 1,688 um between a pin of the west tile and its copy on the
# east tile) exceeded their 160 tracks. On run r22's clock tree the lift alone took the global
# route's overflow from 276 to 217, and with all of Metal3 left to the router, to 61 (run r23).
set sram_lift 7.56            ;# um, three quarters of the margin, 3.78 um left to the die edge
set fence_gap 150.0           ;# west strip left open at the channel, for the sequencer and collection intake
set channel_keepout 100.0     ;# um east of the west tiles' channel-side pins, placement keeps out to the column channel
# One row in band_reserve_pitch of each feed band is kept for the tree stage. With the queue of
# stopped runs the cells fill 0.85 of the area that placement may use with one row in three kept and
# one in six of the west strip beside the north-west tile (run r36, trial a): placement then diverged
# or left cells without a site (run r35). With one row in six of the bands and none of the strip
# they fill 0.79 and placement legalizes, but the tree stage then finds no site for 974 cells, most
# of them the expanders' and the tree's own in the west (run r36). Neither setting leaves the tree
# room at this cell area.
set band_reserve_pitch 6
set east_fences {
  south {u_control u_apb}
}
# The sequencer's slice header registers are held beside the sequencer through global placement.
set header_registers {slice_*}
# Logic that flat synthesis shares between units is cloned for each unit before placement.
set split_shared_logic 1
set table_registers {
  *u_map_u* map_u_word*  *u_map_v* map_v_word*  *u_geo_lo* geo_low_word*  *u_geo_hi* geo_high_word*
}

# PINS
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set west_pins {hit_u_* hit_c_* hit_v_*}                 ;# north fence, between the fences, south fence
set east_pins {rec_*}
# South pins by their place along the south SRAM row: west of it, in the gap after its nth macro,
# or east of it.
set south_pins {
  west {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
        scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_out[0] scan_out[1] scan_out[2] scan_out[3]
        scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}
  2 {clk rst_n test_mode scan_en scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]
     scan_in[18] scan_in[19] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]
     scan_out[17] scan_out[18] scan_out[19]}
  east {apb_* pclk presetn}
}

# ROUTING
# Metal1 carries signals too, as in the tile. The cells' rows leave it free in the SRAMs' and tiles'
# keep-outs and between the rails where the channels hold few cells, which the east-west wires of
# the bands and the channel between the tile rows need: on the placement of run r23 (trial t7), 231
# overflows fell to 89, 77 of them Metal4 edges into the tiles from the channel's west half. Clock
# nets keep off Metal1, whose resistance moved the tree's arrivals (hold -0.42 ns at fast before
# repair), and the router weighs the layers' resistance.
set signal_layers Metal1-Metal5
set clock_bottom_layer Metal2
set route_resistance_aware 1
# The global route's parasitic estimates, which its repair and the ECO rounds work from, take the
# layers' capacitance fitted to c2's route and its sign-off extraction (scripts/layer_rc_fit.py,
# 11,807 signal nets of 50 um or more, extracted over fitted capacitance 0.81 to 1.17 from the 10th
# to the 90th percentile; run r28). The platform's figures put Metal5, which carries a third of the
# level's signal wire over the tiles and along the feed bands, at 0.086 fF/um against 0.172
# extracted, and Metal3 and Metal4 at 0.18 and 0.17 against 0.23 and 0.20. On c2 a wire round a tile
# (1,460 um on Metal4 and Metal5) was estimated at 0.22 pF at global route and extracted at 0.36 pF;
# repair left its weak drivers, and the path lost 3.4 ns between the two (-1.48 ns routed).
# The layers keep the platform's resistance, which the router weighs (route_resistance_aware). On
# t13's placement, the fitted figures (0.44 ohm/um on Metal2 to Metal5 alike, 20 ohm a via) left 32
# overflows after forty congestion rounds and 5.93 m of wire, setup -8.24 ns before repair; the
# platform's left 9, 5.83 m and -6.73 ns (trial t13b, run r28).
set layer_rc {
  Metal1 {8.54576E-03 1.70964E-04}
  Metal2 {2.53519E-03 1.63006E-04}
  Metal3 {1.54329E-03 2.27160E-04}
  Metal4 {6.31424E-04 1.95018E-04}
  Metal5 {6.84051E-04 1.71845E-04}
}
# Placement estimates keep the platform's figures, with which t12 was placed. Global placement
# diverged and fell back to a snapshot at 19% overflow on t12 and at 25% on t13 (the nets' fitted
# figures, 1.00 ohm/um and 0.188 fF/um), whose placement then congested the global route with c2's
# flow too (trial E2); with the platform's figures and the head's RTL it did not diverge but ended
# at twice t12's wire length (trial t14, run r28).
# North-south wires have only the strips and the channel between the tile columns, on Metal2 and
# Metal4. In the west strip beside the V expander a 7.2 um cell of the global route had 19 vertical
# tracks where 22 to 24 were wanted, so the router keeps less of Metal2 to Metal4 for pin access than
# in a tile: on the placement of run r08 with this tree, overflow fell from 16,000 to 9,000.
# Metal3 was kept back by 0.4 for the same reason, but the feed bands and the channel between the
# tile rows carry the top's long east-west wires, and run r18's global route then sent wires over the
# tiles' edges for Metal5, where no Metal2 or Metal4 may climb to it: 1,322 of its 1,488 overflows.
# On the same placement and tree, 0.2 left 909 and 0.05 left 504. The router's region adjustment
# gave Metal3 a hundredfold capacity there and was not used. With the tree of the leaf span, 0.1 on
# Metal3 left 468, and Metal4, which holds no signal pin at this level, left free 253 (setup -0.32 ns before
# repair, against -0.27). Forty congestion rounds in place of ten left 90, but took 25 minutes and
# sent wires round: -2.18 ns. With the SRAM rows lifted (sram_lift), all of Metal3 is left to the
# router: on run r22's tree 0.1 left 217 and 0.05 left 155, 0.0 left 61 (run r23).
set layer_adjustments {Metal1 0.5 Metal2 0.3 Metal3 0.0 Metal4 0.0 Metal5 0.0}
# The placer keeps its view of run r18's layers: with Metal1 in its range, even at no capacity, it
# placed every cell elsewhere, and the global route overflowed by 458 where the placement of trial t7
# gave 89 (run r23).
set place_layer_adjustments {Metal2 0.3 Metal3 0.4 Metal4 0.1 Metal5 0.0}
set place_bottom_layer Metal2
# The global router closes the top layer of its range over any macro whose obstructions reach the
# layer below, which would leave no Metal5 over the tiles and SRAMs. TopMetal1 therefore joins its
# range with no capacity, so that Metal5 counts there while signals still stop at Metal5. The
# router then spaces Metal5 wires at the pitch of a TopVia1 landing (0.62 um against 0.42 um
# tracks), a third fewer than the signals can use, so Metal5 takes no further adjustment.
set route_ceiling TopMetal1
# SCAN
set scan_enable_port scan_en
set scan_chains {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
set synchronizer_first_stages {*stage1*}
# The pclk flops shift on clk through the test clock mux, at the end of a tree of their own. Chains
# therefore run through one tree at a time, with a lockup latch where they change.
set scan_lockup_latch sg13g2_dllrq_1

# POWER GRID
set rail_width 0.44
set core_straps {TopMetal1 2.2 50.4 10.08}     ;# layer, width, pitch, offset
set sram_straps {Metal5 2.2 20.16 5.04}

# PLACEMENT
# The top's cells fill 0.69 of the area that placement may use (0.655 before the band reserve), so
# a target of 0.66 left the placer no slack: the expanders had to spread over the whole die, and
# placement either fell back to an overlapping snapshot (t12, t13) or doubled its wire (t14, 5.41 m
# of HPWL). At 0.74 it reaches its target in under 400 iterations (run r29).
set place_overflow 0.1
set place_density 0.74
set place_script flow/top_place.tcl
# The timing-driven passes keep only the second pass's repair (below overflow 0.25), which the
# placer then spreads with the other cells. Kept from the first pass (overflow 0.35), the repair
# added 24% of cell area that the second removed again (t14); kept from neither, the repair stage
# buffered 1,367 nets along their straight lines and legalization moved cells 15 um on average into
# the bands (p5). The routability mode is off: its inflation never reached its target and filled the
# feed bands (p1, run r29).
set place_options {-timing_driven -keep_resize_below_overflow 0.25}
set port_registers {}

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8              ;# the Liberty fanout limit binds clock nets too
set clock_cluster_diameter 60         ;# um
set clock_buffer_distance 200         ;# um, between buffers of the root
# Routed, the SRAMs' clocks moved up to 0.17 ns from the tree stage's estimate against the block's
# mean (run r25), so a lead of 0.45 ns left u_map_v 0.62 ns early against the 0.5 ns limit.
set sram_clock_lead {clk 0.40}        ;# clock, lead before the registers' mean in ns
set sram_clock_reach 600              ;# um, to a tree buffer early enough for that lead
# On trial t12 (run r27) an SRAM's buffer hung from a pad buffer (sg13g2_buf_2) 500 um away: the pad
# drove the wire, took 0.31 ns at the tree stage's estimate and 0.45 ns routed, and the 28 registers
# below it came latest of the level (4.04 to 4.12 ns against a mean of 3.53 ns). The pins now hang
# on the tree's level buffers and repeaters only, each with its own buffer beside that tree buffer.
set clock_tap_exclude {^clkbuf_(gate|sram|test|pad|stage|leaf)}
set clock_tap_at_source 1
# The tiles' clock pins are padded to the registers' mean at the tree stage's estimates. Routed, the
# tiles' registers came 0.115 ns later against the top's than estimated (+0.140 against +0.025, run
# r25), so the tree aims them that much early. On c2 (run r27) that put them at -0.138 ns at the
# estimates and +0.002 ns routed.
set block_clock_target -0.115         ;# ns, tiles' registers against the top's at the estimates
set clock_attach_rounds {4 0.05}      ;# rounds and tolerance in ns of the pins' measured arrivals
set clock_gate_step 0.12              ;# ns, balance of the clock gates' tree against the registers'
# The tree builder's trees were 14 levels deep (4.2 ns) and spread the free registers over 1.1 ns,
# so the top plans its own: the same depth to every register, gates at the level above the leaves.
set clock_plan {clk clk pclk pclk_root}  ;# clock, root net
set clock_plan_cells {leaf sg13g2_buf_4 stage sg13g2_buf_2 lower sg13g2_buf_8 upper sg13g2_buf_16 pad sg13g2_buf_2}
set clock_plan_repeat 400.0          ;# um, repeater spacing on the upper levels
# Balanced to the median of the gates and stage buffers, 361 of 783 came late and were lifted up the
# tree onto nets spanning up to 1.3 mm, and the latest were left 0.42 ns over the target; the top's
# registers spread over 0.51 ns at the tree stage's estimate and 0.84 ns routed (trial t12). Aimed
# at the 85th percentile, with pads on the early side, they spread over 0.23 ns at the estimate for
# 0.32 ns more insertion and 441 more tree cells (trial c2 of run r27).
set clock_plan_balance {0.85 0.05 8} ;# quantile of the gates and stage buffers, tolerance in ns, rounds
set clock_plan_pad_delay 0.09         ;# ns, of one pad buffer at the slow corner
set clock_plan_gate_span 200.0        ;# um, widest group of registers behind one clock gate
# Run r18's leaf grouping by count alone left 110 of 972 leaf nets wider than 150 um or taller than
# 100 um, some across a tile row (0.36 pF, 0.52 ns edges), and its halving joined north and south
# in 19 clock nets across the tile rows. Leaves are now halved to the span, and a set of tree inputs
# with a tile row between them is split there first.
set clock_plan_leaf_span 100.0        ;# um, widest or tallest leaf net
set clock_plan_row_gap 300.0          ;# um, a taller gap between loads holds a tile row
set test_clock_mux {u_resets.u_pclk_mux.u_cell A1 A0 clk pclk}
set test_clock_reach 600              ;# um; within the buffer distance, run r18 found no tap early enough
set hold_clock_cells 1
set buffer_chain_limit 4              ;# repair buffer chains of this length or more are removed after the tree
set cts_setup_margin 0.0
set hold_margin 0.03                  ;# ns, at both corners
# The top's chains hop between branches of its tree up to 1.1 ns apart, and legalization found no
# room within its default reach for some of the 1,600 hold buffers in the expanders' area.
set legalize_displacement {1000 600}  ;# um
set slew_margin 10                    ;# percent below the Liberty limit

# ROUTING REPAIR
# Run r11's round repaired setup from -3.97 to -0.47 ns, and legalizing its cells moved others up to
# 705 um in the crowded west, which left -9.10 ns, so the top had none. With the tree of the leaf
# span and shared pads, one round at a 0.3 ns margin on run r18's placement took setup at global
# route from -0.270 to +0.011 ns and hold to +0.062 ns, with 11 buffers, 65 resized cells and 50
# hold buffers; its legalization moved a cell up to 399 um (the repair of design rules before it, 72).
set route_setup {rounds 1 margin 0.3} ;# setup repair at global route, in ns
# With Metal1 and the lift, forty congestion rounds in place of ten took the first global route on
# trial t9's tree from 87 overflows to 46 in 10 minutes more, with setup after the repair round the
# same (-0.21 ns); the detailed route of t9's ten-round global route still had 25 Metal5 shorts after
# its 23rd iteration.
set route_congestion_iterations 40
# ECO
# The first round sizes for setup and mends hold in func, the second mends hold in shift at the APB
# inputs. With the rounds the other way round and resized cells free to move 25 um (trial e3 of run
# r25), sign-off met setup, but the last route left 7 Metal5 shorts in the channel between the tile
# rows and an antenna net, against 2 shorts in this order.
set route_eco 1
# A third round buffers the drivers that the first two rounds' routes left over a design rule limit
# (trial e2 of run r25: an SRAM output and two scan enable buffers at sign-off) and routes again the
# nets left in the second route's violations.
set eco_modes {func shift drv}
# The first round sets the tiles' clock branch and the SRAM taps against the top's registers on the
# route's extraction (clock_eco.tcl). It may also pad the early side of the tree up to a spread
# below its latest element, but that did not hold once routed: on trial t10's route, 0.35 ns took
# the top's registers from 0.76 to 0.52 ns of spread in the flow's view before the round's route,
# with pads in 542 places, and after it they spread over 0.78 ns, and the route left 102 violations
# where trial e1's left 27 (trial e5, run r26). The spread is therefore left empty.
set eco_clock_spread {}
set eco_cell_move 10.0                ;# um, that a resized cell may move
set eco_setup_margin {0.3 0.05}       ;# ns, at the maximum RC, in each round
# On trial t12's first round (run r27) the route of 844 changed nets stood at 31 Metal5 shorts at
# its 21st iteration and at 24 to 31 from there to its 53rd, one to two minutes an iteration, when
# the run was stopped. The rounds' routes stop after the 24th iteration and leave the rest to the
# route repair, which routes the nets still in a violation again from guides of their own.
set eco_route_iterations 24

# REPORTS
set loop_registers {}
set route_timing 1                         ;# setup from the parasitics of the congestion route
