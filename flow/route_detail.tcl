source flow/common.tcl
source flow/back_end.tcl
source flow/extract.tcl
set ::clock_tree_built 1
open_stage global_route
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# The router takes its guides from the global route kept in the database, and its layers from the
# level's signal layers.
set_routing_layers -signal $signal_layers
set route_options [list -output_drc $out/route_drc.rpt -output_maze $out/route_maze.log -verbose 1]

# A bounded route (ROUTE_ITERATIONS) gives a first look at a layout that does not yet route clean.
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  lappend route_options -droute_end_iter $::env(ROUTE_ITERATIONS)
}
detailed_route {*}$route_options

# Nets that the router left over the ratio get diodes and are routed again. A bounded route leaves
# shorts that make the antenna figures meaningless, and its diodes found no room at the top.
# One pass of diodes a round, as the router asks on a detailed route (GRT-0121): on trial c2's top
# (run r27) the second of three passes legalized all 30,636 cells and added jumpers, and the route
# after it began at 53,499 violations, more than the first route of the whole top (38,484), and
# took 70 minutes.
set antenna_rounds [expr {[info exists ::env(ROUTE_ITERATIONS)] ? 0 : 1}]
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas [lindex $antenna_diode 0] -iterations 1
  detailed_route {*}$route_options
}

# FILL
# Decap cells are left out, because a decap added after routing can break spacing to the wires.
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHECKS
set antennas [check_antennas -report_file $out/route_antennas.rpt]
set file [open $out/route_detail.rpt w]
report_line $file drc_violations [drc_count $out/route_drc.rpt]
report_line $file antenna_violations $antennas
report_line $file unrouted_nets [expr {![design_is_routed]}]
close $file
puts [read_text $out/route_detail.rpt]
report_design_area

# Verilog keeps instances and nets in one namespace, so a net that shares its name with an
# instance (the clock branches to the blocks) is renamed.
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

save_stage routed

# REPORTS
# Extracted at the kit's maximum capacitance, for the ECO stage and a first look at timing. The
# extraction leaves the wiring in a form that the detailed router reads wrongly (half a million
# violations in its first pass), so it comes after the database is saved.
annotate_extracted $out/routed_max.spef $wire_capacitance_scale
report_stage_timing routed
