# SYNTHESIS
set top_module akaroa_tile
set hardened_blocks {}
set clock_period 7.14

# PINS
set pin_layers_vertical {Metal2 Metal4}
set pin_layers_horizontal {Metal3}
set feed_span 240.0          ;# width of each feed pin group on the north edge
set control_span 360.0       ;# control pins at the west end of the south edge

# ROUTING
# Metal1 carries signals between the rails, since Metal3 alone cannot take the horizontal wiring.
# Half of what the router finds free on it is kept for pin access.
set signal_layers Metal1-Metal4
set layer_adjustments {Metal1 0.5 Metal2 0.65 Metal3 0.15 Metal4 0.15}
set metal1_capacitance 1.69121E-04   ;# pF/um, as Metal2, since the platform leaves Metal1 at zero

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

# REPORTS
set loop_registers {u_assigner.*}          ;# the single-cycle assignment loop
set route_timing 1                         ;# setup from the parasitics of the congestion route
