source flow/common.tcl
source flow/back_end.tcl
source flow/extract.tcl
set ::clock_tree_built 1
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set round $::env(ECO_ROUND)
open_stage $input
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# A round that the level does not run (eco.tcl) passes the database through.
set modes [expr {[info exists eco_modes] ? $eco_modes : {func func}}]
if {([info exists route_eco] && !$route_eco) || $round > [llength $modes]} {
  save_stage $output
  if {[file exists $out/${input}_max.spef]} {
    file copy -force $out/${input}_max.spef $out/${output}_max.spef
  }
  exit
}
set eco_antenna_rounds 3        ;# rounds of diodes and rerouting at most
set eco_antenna_margin 10       ;# percent below the antenna ratio
set eco_repair_rounds 2         ;# rounds of rerouting the nets left in a violation
set eco_repair_iterations 8     ;# detailed route iterations of each such round

# ROUTING
# In a session of its own: in the session of the global route, the detailed router refused the
# guides after the first round of diodes (DRT-0352, congested guides).
set_routing_layers -signal $signal_layers
set route_options [list -output_drc $out/${output}_drc.rpt -verbose 1]
# A level may bound the round's route and its antenna rounds (eco_route_iterations); the nets still
# in a violation then go to the route repair below, with guides of their own.
set first_options $route_options
if {[info exists eco_route_iterations]} {
  lappend first_options -droute_end_iter $eco_route_iterations
}
detailed_route {*}$first_options

# Nets over the antenna ratio, or within the margin below it, get diodes and are routed again, one
# pass of diodes a round (route_detail.tcl).
for {set round 0} {$round < $eco_antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas [lindex $antenna_diode 0] -iterations 1 -ratio_margin $eco_antenna_margin
  detailed_route {*}$first_options
}

# ROUTE REPAIR
# A net that the router leaves in a violation loses its wiring, takes a new global route beside the
# others' guides and is routed again. On the top's first ECO, one net of the channel between the tile
# rows was left shorted to a tile's supply strap.
for {set round 0} {$round < $eco_repair_rounds && [drc_count $out/${output}_drc.rpt]} {incr round} {
  set_routing_resources
  global_route -start_incremental
  set nets [violating_nets $out/${output}_drc.rpt]
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  puts "Repair round $round: [llength $nets] nets routed again"
  # A round either routes the few nets clean in its first iterations or not at all: on trial e2's
  # second route, a round went through 64 iterations at 4 violations (run r26).
  detailed_route {*}$route_options -droute_end_iter $eco_repair_iterations
}

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHECKS
set antennas [check_antennas -report_file $out/${output}_antennas.rpt]
set file [open $out/${output}_route.rpt w]
report_line $file drc_violations [drc_count $out/${output}_drc.rpt]
report_line $file antenna_violations $antennas
report_line $file unrouted_nets [expr {![design_is_routed]}]
close $file
puts [read_text $out/${output}_route.rpt]

# Verilog keeps instances and nets in one namespace, so new nets that share a name with an instance
# are renamed, as after detailed routing.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

save_stage $output

# REPORTS
annotate_extracted $out/${output}_max.spef $wire_capacitance_scale
report_stage_timing $output
