# SYNTHESIS
set top_module akaroa_tile
set hardened_blocks {}
set clock_period 7.14

# PINS
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set feed_span 100.0          ;# width of each feed pin group on the north edge
set control_span 360.0       ;# control pins at the west end of the south edge

# ROUTING
# Metal1 carries signals between the rails, since Metal3 alone cannot take the horizontal wiring.
# Half of what the router finds free on it is kept for pin access.
set signal_layers Metal1-Metal4
set layer_adjustments {Metal1 0.5 Metal2 0.65 Metal3 0.15 Metal4 0.15}
set metal1_capacitance 1.69121E-04   ;# pF/um, as Metal2, since the platform leaves Metal1 at zero

# The top's north-south wires cross a tile row on Metal4 in these columns, which the tile leaves
# free. They lie between the Metal4 ties of the grid and clear of the V lane banks.
set top_corridors {442.0 514.0 1350.0 1422.0}   ;# west and east edge of each, um from the die's west edge

# SCAN
set scan_enable_port scan_en
set scan_chains {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
set synchronizer_first_stages {*stage1*}

# POWER GRID
set rail_width 0.44
set tie_straps {Metal4 1.8 100.8 25.2}    ;# layer, width, pitch, offset
set pin_straps {Metal5 2.6 50.4 12.6}

# PLACEMENT
set place_overflow 0.1
set place_density 0.64
set place_options {-timing_driven -routability_driven -routability_max_density 0.75}
set port_registers {feed_u_data* feed_v_data* feed_c_data* slice_idle slice_done feed_*_req* rec_in_ready rec_out_*}
set route_repair {rounds 4 margin 0.3}      ;# setup repair at global route, in ns

# CLOCK TREE
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8              ;# the Liberty fanout limit binds clock nets too
set clock_cluster_diameter 60         ;# um
set clock_buffer_distance 200         ;# um, between buffers of the root
set cts_setup_margin 0.0
set hold_margin 0.03                  ;# ns, at both corners
set slew_margin 10                    ;# percent below the Liberty limit

# ROUTING REPAIR
set route_setup {rounds 2 margin 0.3} ;# setup repair at global route, in ns
set port_diodes 1
set eco_cell_move 10.0                ;# um, that a resized cell may move
set eco_setup_margin {0.3 0.05}      ;# ns, at the maximum RC, in the first and second round

# REPORTS
set loop_registers {u_assigner.*}          ;# the single-cycle assignment loop
set route_timing 1                         ;# setup from the parasitics of the congestion route
