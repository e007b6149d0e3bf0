source flow/kit.tcl
source flow/plan.tcl
source flow/$::env(LEVEL).tcl
set out $::env(OUT)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# VIEWS
proc read_physical_views {} {
  global tech_lef cell_lef sram_lefs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs {
    read_lef $lef
  }
  foreach block [block_views] {
    read_lef [dict get $block lef]
  }
}

proc read_timing_views {{corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    foreach block [block_views] {
      read_liberty -corner $corner [dict get $block $corner]
    }
  }
}

# Hardened blocks below this level, from the abstracts written by their own runs.
proc block_views {} {
  global hardened_blocks
  set views {}
  foreach {name folder} $hardened_blocks {
    lappend views [dict create name $name lef $folder/$name.lef \
      slow $folder/${name}_slow.lib fast $folder/${name}_fast.lib typ $folder/${name}_typ.lib]
  }
  return $views
}

# A constraint that matches nothing stops the flow.
proc read_constraints {{mode func}} {
  global top_module
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set options [lrange $args 0 end-1]
      foreach pattern [lindex $args end] {
        if {![llength [::flow_QUERY {*}$options -quiet $pattern]]} {
          error "QUERY $pattern matches nothing"
        }
      }
      ::flow_QUERY {*}$args
    }]
  }
  set failed [catch {read_sdc constraints/$top_module.$mode.sdc} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_$query ::$query
  }
  if {$failed} {
    error $message
  }
}

# Every supply pin of every instance is on a supply net.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
        puts "[$inst getName]/[[$term getMTerm] getName] is on no supply net"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are unconnected"
  }
}

# Every endpoint is timed and every input and output has its delay.
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks]} {
    error "the constraints leave paths untimed"
  }
}

# Sign-off times setup with the extracted capacitance raised by 12%, so the estimates that repair
# works from carry the same factor. A level may set its own figures for the layers (layer_rc: layer,
# kOhm/um and pF/um before that factor), the vias (via_resistance, kOhm a cut) and the placement
# estimates (wire_rc: signal or clock nets), fitted to its routed extraction by
# scripts/layer_rc_fit.py; the kit's platform file gives the rest.
proc set_parasitic_estimates {} {
  set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  if {[info exists ::metal1_capacitance]} {
    lappend lines "set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance $::metal1_capacitance"
  }
  if {[info exists ::layer_rc]} {
    dict for {layer figures} $::layer_rc {
      lappend lines "set_layer_rc -layer $layer -resistance [lindex $figures 0] -capacitance [lindex $figures 1]"
    }
  }
  if {[info exists ::wire_rc]} {
    dict for {kind figures} $::wire_rc {
      lappend lines "set_wire_rc -$kind -resistance [lindex $figures 0] -capacitance [lindex $figures 1]"
    }
  }
  if {[info exists ::via_resistance]} {
    dict for {via resistance} $::via_resistance {
      lappend lines "set_layer_rc -via $via -resistance $resistance"
    }
  }
  foreach line $lines {
    if {[regexp {^(set_layer_rc -layer \S+|set_wire_rc -\S+) -resistance (\S+) -capacitance (\S+)} $line -> command resistance capacitance]} {
      {*}$command -resistance $resistance -capacitance [expr {$capacitance * $::wire_capacitance_scale}]
    } elseif {[regexp {^set_layer_rc -via} $line]} {
      {*}$line
    }
  }
}

# STAGES
proc open_stage {name {mode func}} {
  global out
  read_timing_views
  read_db $out/$name.odb
  read_constraints $mode
  set_parasitic_estimates
}

proc save_stage {name} {
  global out
  write_db $out/$name.odb
}

# Tracks on the cell grid, since the kit's own pitches miss the pins of the cells.
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc set_routing_resources {} {
  global signal_layers layer_adjustments
  set_routing_layers -signal $signal_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {[info exists ::route_ceiling]} {
    set clock_layers {}
    if {[info exists ::clock_bottom_layer]} {
      set clock_layers [list -clock $::clock_bottom_layer-$::route_ceiling]
    }
    set_routing_layers -signal [lindex [split $signal_layers -] 0]-$::route_ceiling {*}$clock_layers
    set_global_routing_layer_adjustment $::route_ceiling 1.0
  }
}

# Cell area once every flop is a scan flop and the tie cells are shared.
proc estimate_placed_area {} {
  global scan_twins tie_high tie_low
  set db [ord::get_db]
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set scan_growth 0.0
  set flops 0
  set tie_loads 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / double($micron) ** 2}]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $scan_twins [$master getName]]} {
      set twin [$db findMaster [dict get $scan_twins [$master getName]]]
      set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($micron) ** 2}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
      incr flops
    }
    if {[$master getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
      set net [[$inst getFirstOutput] getNet]
      incr tie_loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  set tie_area [tie_area $tie_loads]
  dict create cell_area $cell_area flops $flops scan_growth $scan_growth tie_loads $tie_loads \
    tie_area $tie_area placed_area [expr {$cell_area + $scan_growth + $tie_area}]
}

# Figures written by an earlier stage, one name and value a line; SRAM lines give a master and a count.
proc read_figures {path} {
  set file [open $path]
  set area [dict create srams {}]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "sram"} {
      dict lappend area srams [lindex $line 1] [lindex $line 2]
    } else {
      dict set area {*}$line
    }
  }
  close $file
  return $area
}

proc edge_range {edge centre span} {
  format "%s:%.2f-%.2f" $edge [expr {$centre - $span / 2}] [expr {$centre + $span / 2}]
}

proc snap {value grid} {
  expr {round(ceil($value / $grid - 1e-9)) * $grid}
}

proc report_line {file name value} {
  puts $file [format "%-28s %s" $name $value]
}
