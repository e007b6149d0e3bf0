# ECO ON THE ROUTED DATABASE: what the ECO rounds and their routes share.

# Instance, master, place, orientation and the net on each pin.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [cell_state $inst]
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

# Pins of a limit report over their limit or within a margin (percent) below it. Sign-off extracts on
# its own: on trial e2 of run r25 its loads at the three pins over their limit lay up to 0.6% from
# the flow's.
proc pins_near_limit {path {margin 1.0}} {
  set pins {}
  foreach line [split [read_text $path] \n] {
    if {[regexp {^(\S+/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((VIOLATED|MET)\)} $line -> pin limit value]
        && $value > $limit * (1.0 - $margin / 100.0)} {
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

# A driver over its capacitance limit, and the driver of every net with a pin over the slew limit,
# gets a buffer beside it that drives all of its loads. In func the checks run with scan_en free,
# since the functional constraints hold it constant and the checks then skip the scan enable tree,
# which sign-off checks in shift. Reports go to prefix_capacitance.rpt and prefix_slew.rpt; returns
# the number of drivers buffered.
proc buffer_drivers {prefix mode} {
  # The list of violators (-violators) leaves out the SRAMs' outputs: trial e2 of run r25 had an
  # SRAM output at 64.8 fF against 64 that only the list of the worst pins showed. The checks
  # therefore list the worst thousand pins, of which the violating ones count.
  set checks {
    report_check_types -max_capacitance -max_count 1000 -digits 4 > ${prefix}_capacitance.rpt
    report_check_types -max_slew -max_count 1000 -digits 4 > ${prefix}_slew.rpt
  }
  if {$mode eq "func"} {
    scan_enable_free $checks
  } else {
    eval $checks
  }
  # Drivers by their database pin, since the reports write names without the escapes. An input of a
  # block over its slew limit (a tile's, 0.5 ns) gets a buffer of its own beside it instead, since
  # its net may be long or driven from a port under case analysis, which repair leaves alone
  # (test_mode reached the tiles at 1.5 ns on trial t11's global route).
  set drivers [dict create]
  set block_inputs [dict create]
  foreach pin [pins_near_limit ${prefix}_capacitance.rpt] {
    dict set drivers [iterm_by_name $pin] $pin
  }
  foreach pin [pins_near_limit ${prefix}_slew.rpt] {
    set term [iterm_by_name $pin]
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[[[$term getInst] getMaster] isBlock] && [$term isInputSignal]} {
      dict set block_inputs $term $pin
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        dict set drivers $driver "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      }
    }
  }
  dict for {driver pin} $drivers {
    buffer_loads $pin $driver
  }
  dict for {term pin} $block_inputs {
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [pin_of $term] -location [beside_block $term] \
      -buffer_name eco_pin -net_name eco_pin_net
    puts "Buffered the block input $pin"
  }
  expr {[dict size $drivers] + [dict size $block_inputs]}
}

# A point in microns just outside a block's keep-out, across the edge nearest to its pin. Inserted on
# the block itself, a buffer stopped the session in the legalizer (signal 8 in pointOffMacro).
proc beside_block {term} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$term getInst] getBBox]
  lassign [lrange [$term getAvgXY] 1 2] x y
  set reach [expr {round(([[[$term getInst] getMaster] getName] in $::sram_masters ? $::sram_halo + $::sram_lift : $::tile_halo) * $micron) + 2 * $micron}]
  set sides [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $reach}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $reach}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $reach}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $reach}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] - x y
  list [expr {$x / double($micron)}] [expr {$y / double($micron)}]
}

# A buffer beside a driver that drives all of its loads.
proc buffer_loads {name driver} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set loads [lmap term [[$driver getNet] getITerms] {
    if {$term eq $driver || ![$term isInputSignal]} continue
    pin_of $term
  }]
  lassign [lrange [$driver getAvgXY] 1 2] x y
  insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name eco_load -net_name eco_load_net
  puts "Buffered the [llength $loads] loads of $name"
}

# Cells left as they were in the cell states before are locked, so that legalization moves only new
# and resized ones. Only placed cells are locked and released, so that macros stay fixed.
proc legalize_changes {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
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

# Nets to route again after the changes since the cell states before, by name. Nets on a new,
# resized or moved cell lose their wiring and are routed again. Of a cell that was only rewired (a
# register behind a new hold buffer), only the nets of the rewired pins do: routed again, the clock
# leaf net of such a register came out at twice its capacitance. Sets ::changed_cells.
proc changed_nets {before} {
  set block [ord::get_db_block]
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    incr changed
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 3] eq [lrange $state 0 3]} {
      foreach term [$inst getITerms] old [lindex [dict get $before $name] 4] new [lindex $state 4] {
        if {$old eq $new} continue
        lappend nets [$term getNet]
        if {$old ne ""} {
          lappend nets [$block findNet $old]
        }
      }
    } else {
      foreach term [$inst getITerms] {
        lappend nets [$term getNet]
      }
    }
  }
  foreach net [expr {[info exists nets] ? $nets : {}}] {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
  set ::changed_cells $changed
  return $touched
}
