source flow/common.tcl
source flow/back_end.tcl
set ::clock_tree_built 1
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set round $::env(ECO_ROUND)
# A level may give each round a mode of its own (eco_modes): a round in shift repairs hold only,
# with scan_en free as that mode leaves it.
set mode [expr {[info exists eco_modes] ? [lindex $eco_modes [expr {$round - 1}]] : "func"}]
open_stage $input $mode
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]

# A level whose route is not yet clean takes its routed database as it is (route_eco 0).
if {[info exists route_eco] && !$route_eco} {
  save_stage $output
  exit
}

# ECO ON THE ROUTED DATABASE
# The last design rule and setup misses are mended on the routed layout. Only new and resized cells
# are placed, and only the nets that they touch are routed again, so the rest of the route and its
# timing stay as they were: rerouting the whole tile after an ECO took setup from -0.18 to -0.86 ns
# at the maximum RC. Repair reads the routed layout's extraction at the kit's maximum capacitance,
# which the detailed routing stage leaves, since placement estimates showed neither of the two pins
# over 300 fF.
#
# Repair resizes only. On a database that an ECO had routed before, the resizer reads the changed
# nets from the global router and stopped (signal 11) without a global route in the session, so the
# route comes first. Its buffer moves then stopped on a net whose global route did not reach its pins
# (RSZ-0074). The route of the changed nets moves the timing, so the first of two rounds repairs to
# a margin and the second mends what the route moved (eco_setup_margin, one a round).
set_routing_resources
global_route -congestion_iterations 10 -allow_congestion
read_spef $out/${input}_max.spef

# Instance, master, place, orientation and the net on each pin.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap term [$inst getITerms] {
      set net [$term getNet]
      expr {$net eq "NULL" ? "" : [$net getName]}
    }]
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}

proc cell_state {inst} {
  set nets [lmap term [$inst getITerms] {
    set net [$term getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }]
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets
}

# CHANGES
remove_fillers
set before [cell_states]
report_stage_timing ${output}_before

# A driver over its capacitance limit gets a buffer beside it that drives all of its loads. Repair
# placed its buffers along the long wires of two register outputs, and the wire up to them stayed
# over the limit; it also loses the extracted load of a net that it has changed, so this comes first.
# A weak driver on a long net breaks the slew limit at the far pins while its load stays under the
# limit (a pair of gates at 4.6 ns on the top's first ECO), so the driver of every net with a pin over
# the slew limit gets the same buffer.
report_check_types -max_capacitance -violators -digits 4 > $out/${output}_capacitance.rpt
report_check_types -max_slew -violators -digits 4 > $out/${output}_slew.rpt
proc violating_pins {path} {
  set pins {}
  foreach line [split [read_text $path] \n] {
    if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The report writes an instance's name without the escapes that the database keeps in it.
proc iterm_by_name {name} {
  set block [ord::get_db_block]
  set cut [string last / $name]
  set inst_name [string range $name 0 [expr {$cut - 1}]]
  set term_name [string range $name [expr {$cut + 1}] end]
  foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return [$inst findITerm $term_name]
    }
  }
  error "no pin $name in the database"
}

set drivers [dict create]
foreach pin [violating_pins $out/${output}_capacitance.rpt] {
  dict set drivers $pin [iterm_by_name $pin]
}
foreach pin [violating_pins $out/${output}_slew.rpt] {
  set net [[iterm_by_name $pin] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      dict set drivers "[[$term getInst] getName]/[[$term getMTerm] getName]" $term
    }
  }
}
set micron [$block getDbUnitsPerMicron]
dict for {pin driver} $drivers {
  set loads [lmap term [[$driver getNet] getITerms] {
    if {$term eq $driver || ![$term isInputSignal]} continue
    pin_of $term
  }]
  lassign [lrange [$driver getAvgXY] 1 2] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name eco_load -net_name eco_load_net
  puts "Buffered the [llength $loads] loads of $pin"
}

# No repair_design here: it counts antenna diodes as loads, which sign-off does not, and its
# buffers on eleven such nets cost a path through one of them 1 ns once routed.
#
# Cells that repair left as they were are locked, so that legalization moves only new and resized
# ones. In the compare array a resized cell found room only up to 135 um away, and its longer nets
# cost more than the repair had won, so a resized cell that moves further than eco_cell_move goes
# back to its old size and place, and repair runs again without it.
# Only placed cells are locked and released, so that macros stay fixed.
proc legalize_changes {} {
  global block before
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lrange [dict get $before $name] 0 3] eq [lrange [cell_state $inst] 0 3]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[info exists ::legalize_displacement]} {
    detailed_placement -max_displacement $::legalize_displacement
  } else {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Cells on a clock net keep their size during setup repair: a resized register took its clock leaf
# net with it, which the reroute left at twice its capacitance and which moved the capture of every
# register on it. Hold repair needs them free, since it buffers register outputs.
set clock_cells {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      lappend clock_cells [get_cells [$inst getName]]
      break
    }
  }
}
set_dont_touch $clock_cells

set micron [$block getDbUnitsPerMicron]
set passes [expr {$mode eq "func" ? 3 : 0}]
for {set pass 0} {$pass < $passes} {incr pass} {
  repair_timing -setup -setup_margin [lindex $eco_setup_margin [expr {$round - 1}]] -sequence sizeup
  legalize_changes
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] master x y orient
    if {[[$inst getMaster] getName] eq $master} continue
    lassign [$inst getLocation] new_x new_y
    if {abs($new_x - $x) + abs($new_y - $y) <= $eco_cell_move * $micron} continue
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setLocation $x $y
    $inst setOrient $orient
    set_dont_touch [get_cells $name]
    incr reverted
  }
  puts "Repair pass $pass: $reverted resized cells went back to their old size and place"
  if {!$reverted} break
  legalize_changes
}
unset_dont_touch $clock_cells
if {$mode eq "func"} {
  scan_enable_free {
    repair_timing -hold -hold_margin $hold_margin
  }
} else {
  repair_timing -hold -hold_margin $hold_margin
}
legalize_changes
check_placement -verbose

# Nets on a new, resized or moved cell lose their wiring and are routed again. Of a cell that was
# only rewired (a register behind a new hold buffer), only the nets of the rewired pins do: routed
# again, the clock leaf net of such a register came out at twice its capacitance.
set touched [dict create]
set changed 0
proc touch {net} {
  upvar touched touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [cell_state $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
  incr changed
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 3] eq [lrange $state 0 3]} {
    foreach term [$inst getITerms] old [lindex [dict get $before $name] 4] new [lindex $state 4] {
      if {$old eq $new} continue
      touch [$term getNet]
      if {$old ne ""} {
        touch [$block findNet $old]
      }
    }
  } else {
    foreach term [$inst getITerms] {
      touch [$term getNet]
    }
  }
}

# Nets that the router of the input stage left in a violation lose their wiring too, and are routed
# again from the new global route.
set violating [violating_nets [expr {$input eq "routed" ? "$out/route_drc.rpt" : "$out/${input}_drc.rpt"}]]
foreach net $violating {
  touch $net
}
puts "[llength $violating] nets in the router's violations are routed again"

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
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $out/${output}_congestion.rpt
save_stage $output
