source flow/common.tcl
source flow/back_end.tcl
set ::clock_tree_built 1
open_stage cts
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]
set legalize_options {}
if {[info exists legalize_displacement]} {
  set legalize_options [list -max_displacement $legalize_displacement]
}

# DIODES AT BLOCK EDGES
# An abstract carries no antenna figures. A level that is itself a block puts a diode beside every
# input pin but the clock, so that the wiring above can't charge the gates behind it unseen. A level
# that holds blocks puts one beside every gate that a block output drives, since the block's driver
# may join the net only on a higher metal than the gate's own wiring.
set diode_master [[ord::get_db] findMaster [lindex $antenna_diode 0]]
set diodes 0
proc add_diode {net x y} {
  global block diode_master antenna_diode diodes
  set diode [odb::dbInst_create $block $diode_master diode_[incr diodes]]
  [$diode findITerm [lindex $antenna_diode 1]] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

if {[info exists port_diodes] && $port_diodes} {
  set clock_sources {}
  foreach clock [all_clocks] {
    lappend clock_sources {*}[get_full_name [get_property $clock sources]]
  }
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
    if {[$port getName] in $clock_sources} continue
    set box [$port getBBox]
    add_diode [$port getNet] [$box xMin] [$box yMin]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $sram_masters} continue
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
      lassign [[$load getInst] getLocation] x y
      add_diode [$output getNet] $x $y
    }
  }
}
if {$diodes} {
  puts "Placed $diodes diodes at block edges"
  global_connect
  detailed_placement {*}$legalize_options
}

# GLOBAL ROUTE
# The most critical nets are routed first, so that they are not the ones sent around crowded areas.
# The router goes on to detailed routing with what overflow ten rounds leave (a level may ask for
# more: route_congestion_iterations). With 50, it ran its rounds over and over on the tile's last 19
# overflows for more than half an hour, where ten took two minutes.
# A level that routes signals on Metal1 has the router weigh each layer's resistance, so that long
# nets keep off it.
set_routing_resources
level_global_route $out/route_global_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing route_global_before_repair

# REPAIR AT GLOBAL ROUTE
# Each repair moves cells and routes their nets again, which can send other nets around crowded
# areas, so setup and hold are checked again on the new routes, a few rounds over. The incremental
# routes allow a little overflow for the detailed router to settle. Held to no overflow, the repair
# rerouted every net it touched through 50 congestion rounds and had not finished a second round
# after 30 minutes.
proc route_changes {} {
  global out legalize_options
  global_route -start_incremental
  detailed_placement {*}$legalize_options
  global_route -end_incremental -congestion_iterations 10 -allow_congestion \
    -congestion_report_file $out/route_global_congestion.rpt
}

repair_design
route_changes
for {set round 0} {$round < [dict get $route_setup rounds]} {incr round} {
  estimate_parasitics -global_routing
  repair_timing -setup -repair_tns 100 -setup_margin [dict get $route_setup margin]
  # Repair chains are removed only at the tree stage. Removed here outside the router's incremental
  # mode, a chain's nets kept their old routes and the estimate after it stopped (GRT-0267, trial p7
  # of run r30); inside it, the incremental route after the removal ran 104 minutes without an end
  # (trial p7b). The ECO's rounds size what the chains leave.
  scan_enable_free {
    repair_timing -hold -hold_margin $hold_margin
  }
  route_changes
}
check_placement -verbose

# ANTENNAS
# Diodes placed at global route reroute their nets incrementally around the crowded areas, which
# undid the timing repair (-3.5 ns at the slow corner) and took 25 minutes. They are therefore
# placed on the detailed routes, and the global routes are only checked here.
check_antennas -report_file $out/route_global_antennas.rpt

save_stage global_route

# REPORTS
estimate_parasitics -global_routing
report_stage_timing route_global
report_clock_tree route_global
