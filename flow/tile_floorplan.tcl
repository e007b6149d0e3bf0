source flow/common.tcl

# NETLIST
read_physical_views
read_timing_views
read_verilog $out/synth.v
link_design $top_module
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ABC's buffers go, so that repair buffers for the placement it sees.
remove_buffers

# CORE SIZE
set area [estimate_placed_area]
set placed_area [dict get $area placed_area]

# The tile's height and the bank offset come from the top outline.
set outline [read_figures $out/outline.txt]

set core_height [dict get $outline tile_core_height]
set core_width [snap [expr {$placed_area / $tile_utilization / $core_height}] $site_width]
set die_width [expr {$core_width + 2 * $tile_margin_x}]
set die_height [expr {$core_height + 2 * $tile_margin_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $tile_margin_x $tile_margin_y [expr {$tile_margin_x + $core_width}] [expr {$tile_margin_y + $core_height}]]
make_cell_tracks

# TOP CORRIDORS
set metal4 [[$db getTech] findLayer Metal4]
foreach {west east} $top_corridors {
  odb::dbObstruction_create $block $metal4 [expr {round($west * $micron)}] 0 \
    [expr {round($east * $micron)}] [expr {round($die_height * $micron)}]
}

# PINS
# Each feed group lies under its buffer of the bank, which the top centres between the two tiles
# that share it, so both copies of a pin are equally far from the SRAM output.
set sram_pitch [expr {[sram_width $bank_master] + $sram_gap}]
set middle [expr {$die_width / 2 + [dict get $outline bank_offset]}]
set feed_centres [dict create feed_u [expr {$middle - $sram_pitch}] feed_v $middle feed_c [expr {$middle + $sram_pitch}]]

dict for {view centre} $feed_centres {
  set_io_pin_constraint -region [edge_range top $centre $feed_span] -pin_names [get_ports ${view}_*]
}

# Records pass straight across the channel: bit n of rec_out and of rec_in share one height. They
# stand at the south end of the edges, beside the channel between the tile rows, so that the east
# tiles' records reach the merger at the east end of that channel without a run along the edge.
set pitch [expr {4 * 0.42}]
set bottom [snap 20.0 0.42]
foreach {side x} [list in 0 out $die_width] {
  set names [concat rec_${side}_valid rec_${side}_ready [lsort -dictionary [lmap bit [get_ports rec_${side}_data*] {get_full_name $bit}]]]
  set y $bottom
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.3 0.3} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}
set_io_pin_constraint -region [edge_range bottom [expr {$die_width / 2}] 8] -pin_names [get_ports clk]
set control_ports [get_ports {rst_n test_mode scan_en scan_in* scan_out* cfg_* slice_*}]
set_io_pin_constraint -region [edge_range bottom [expr {$tile_margin_x + $control_span / 2}] $control_span] \
  -pin_names $control_ports
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -corner_avoidance 10

# REPORT
set report [open $out/floorplan.rpt w]
report_line $report cells [llength [$block getInsts]]
dict for {name value} $area {
  report_line $report $name [format %.0f $value]
}
report_line $report utilization $tile_utilization
report_line $report bank_offset [format %.2f [dict get $outline bank_offset]]
report_line $report core_width [format %.2f $core_width]
report_line $report core_height [format %.2f $core_height]
report_line $report core_area [format %.0f [expr {$core_width * $core_height}]]
report_line $report die_width [format %.2f $die_width]
report_line $report die_height [format %.2f $die_height]
report_line $report die_area [format %.0f [expr {$die_width * $die_height}]]
close $report

save_stage floorplan
