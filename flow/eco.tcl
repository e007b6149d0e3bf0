source flow/common.tcl
source flow/back_end.tcl
set ::clock_tree_built 1
open_stage routed
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]

# A level whose route is not yet clean takes its routed database as it is (route_eco 0).
if {[info exists route_eco] && !$route_eco} {
  save_stage eco_global
  exit
}

# ECO ON THE ROUTED DATABASE
# The last design rule and setup misses are mended on the routed layout. Only new and resized cells
# are placed, and only the nets that they touch are routed again, so the rest of the route and its
# timing stay as they were: rerouting the whole tile after an ECO took setup from -0.18 to -0.86 ns
# at the maximum RC. Repair reads the routed layout's extraction at the kit's maximum capacitance,
# which the detailed routing stage leaves, since placement estimates showed neither of the two pins
# over 300 fF.
set eco_setup_margin 0.05       ;# ns
read_spef $out/routed_max.spef

# Instance, master, place and the net on each pin.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap term [$inst getITerms] {
      set net [$term getNet]
      expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
  }
  return $states
}

proc cell_state {inst} {
  set nets [lmap term [$inst getITerms] {
    set net [$term getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }]
  list [[$inst getMaster] getName] {*}[$inst getLocation] $nets
}

# CHANGES
remove_fillers
set before [cell_states]
report_stage_timing eco_before

# A driver over its capacitance limit gets a buffer beside it that drives all of its loads. Repair
# placed its buffers along the long wires of two register outputs, and the wire up to them stayed
# over the limit; it also loses the extracted load of a net that it has changed, so this comes first.
report_check_types -max_capacitance -violators -digits 4 > $out/eco_capacitance.rpt
set overloaded {}
foreach line [split [read_text $out/eco_capacitance.rpt] \n] {
  if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
    lappend overloaded $pin
  }
}
foreach pin $overloaded {
  set driver [term_of [get_pins [string map {[ \\[ ] \\]} $pin]]]
  set loads [lmap term [[$driver getNet] getITerms] {
    if {$term eq $driver || ![$term isInputSignal]} continue
    pin_of $term
  }]
  set micron [$block getDbUnitsPerMicron]
  lassign [lrange [$driver getAvgXY] 1 2] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name eco_load -net_name eco_load_net
  puts "Buffered the [llength $loads] loads of $pin"
}

# No repair_design here: it counts antenna diodes as loads, which sign-off does not, and its
# buffers on eleven such nets cost a path through one of them 1 ns once routed.
repair_timing -setup -setup_margin $eco_setup_margin
scan_enable_free {
  repair_timing -hold -hold_margin $hold_margin
}

# Cells that repair left as they were are locked, so that legalization moves only new and resized
# ones.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange [cell_state $inst] 0 2]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets on a new, resized, moved or rewired cell lose their wiring and are routed again.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  incr changed
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$changed cells changed; [dict size $touched] nets to route again"

# A global route of every net gives the changed ones their guides. Repair inside the router's
# incremental mode stopped on a net whose global route it could not read back (RSZ-0074).
set_routing_resources
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $out/eco_congestion.rpt
save_stage eco_global
