source flow/kit.tcl
set check $::env(FLAT_CHECK)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set tile_instances {u_tile0 u_tile1 u_tile2 u_tile3}

# INPUT FILES
# A sign-off run names its parasitics by the cell library's corner.
set spef_name [dict get $corner_cells $corner].spef
set tile_netlist $::env(FLAT_TILE)/layout/final.v
set top_netlist $::env(FLAT_TOP)/layout/final.v
set tile_spef $::env(FLAT_TILE)/parasitics/$spef_name
set top_spef $::env(FLAT_TOP)/parasitics/$spef_name
set sdc constraints/akaroa_xs.$mode.sdc
foreach file [list $tile_netlist $top_netlist $tile_spef $top_spef $sdc] {
  if {![file readable $file]} {
    error "no file $file"
  }
}

# LIBRARIES
foreach lib [corner_libs $corner] {
  read_liberty $lib
}

# NETLISTS
# No Liberty view of the tile is read, so every copy links to the tile's own netlist.
read_verilog $tile_netlist
read_verilog $top_netlist
link_design akaroa_xs
set linked [lsort [lmap cell [get_cells -quiet -filter "ref_name == akaroa_tile" *] {get_full_name $cell}]]
if {$linked ne $tile_instances} {
  error "the top instantiates akaroa_tile as {$linked}, not as {$tile_instances}"
}
foreach instance $tile_instances {
  if {[[get_cells $instance] is_leaf]} {
    error "$instance is a leaf cell, not the tile's netlist"
  }
}

# PARASITICS
# A sign-off run writes '|' as the divider when flat names hold a slash, and the reader must take
# the file's own divider.
proc read_parasitics {file args} {
  set divider /
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line]} break
  }
  close $channel
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}

read_parasitics $top_spef
foreach instance $tile_instances {
  read_parasitics $tile_spef -path $instance
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the SDC measures on the parasitics read
# above. In the flat design that mean takes in the tiles' registers and the SRAMs as well.
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# FLAT_EDIT names a script that spoils the loaded design, for the fault runs.
if {[info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne ""} {
  source $::env(FLAT_EDIT)
}

# FIGURES AND REPORTS
set figures [open $out/figures.txt w]
proc figure {name value} {
  puts $::figures "$name $value"
}

proc ns {seconds} {
  format %.3f [sta::time_sta_ui $seconds]
}

proc tiles_on {names} {
  set found {}
  foreach name $names {
    if {[regexp {^(u_tile\d+)/} $name -> instance] && $instance ni $found} {
      lappend found $instance
    }
  }
  return [lsort $found]
}

sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 0 1 0 1 1 1 0 0
sta::set_report_path_digits 3

# CROSSING PATHS
# The worst path into every endpoint that some path through a tile pin reaches, other than through
# a clock pin. Each is listed with the tiles that it passes through.
proc crossing_paths {delay} {
  global tile_instances
  set boundary {}
  foreach instance $tile_instances {
    foreach pin [get_pins -of_objects [get_cells $instance]] {
      if {[$pin port_name] ne "clk"} {
        lappend boundary $pin
      }
    }
  }
  set found {}
  foreach end [find_timing_paths -through $boundary -path_delay $delay -group_path_count 1000000 \
                 -endpoint_path_count 1 -sort_by_slack] {
    set path [$end path]
    set names [lmap pin [$path pins] {get_full_name $pin}]
    set start [get_full_name [[$path start_path] pin]]
    set tiles [tiles_on [concat $start $names]]
    if {![llength $tiles]} {
      error "a path through the tile pins touches no tile: $start to [get_full_name [$end pin]]"
    }
    lappend found [list $end $start [get_full_name [$end pin]] $tiles]
  }
  if {![llength $found]} {
    error "no $delay path crosses a tile boundary"
  }
  return $found
}

# The clock check shares the loaded design and ends here.
if {$check eq "clocks"} {
  source scripts/hierarchy_clocks.tcl
  puts $figures end
  close $figures
  exit
}

# PARASITIC ANNOTATION
# A driver with no load (a dummy load of the tree, an unused input port) has no parasitics and is
# not counted.
proc has_load {pin} {
  set loaded 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set loaded 1
    }
  }
  $pins finish
  return $loaded
}

report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set file [open $out/annotation.rpt]
set text [read $file]
close $file
set counts {}
set drivers {}
foreach line [split [string trim $text] \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count]} {
    lappend counts $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    lappend drivers $name
  } elseif {[regexp {^  +\S+$} $line]} {
    # a load that a partly annotated net lacks
  } elseif {[string trim $line] ne ""} {
    error "unparsed line in the annotation report: $line"
  }
}
if {[llength $counts] != 2 || [tcl::mathop::+ {*}$counts] != [llength $drivers]} {
  error "the annotation report counts {$counts} drivers and lists [llength $drivers]"
}
set unannotated {}
foreach name $drivers {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "the annotation report names $name, which is no pin"
  }
  if {[has_load $pin]} {
    lappend unannotated $name
  }
}
set file [open $out/unannotated.txt w]
puts $file [join $unannotated \n]
close $file
figure unannotated_nets [llength $unannotated]

# WORST SLACK
foreach {delay name} {max setup min hold} {
  set slack [sta::worst_slack_cmd $delay]
  if {$slack > 1e-3} {
    error "no $name check is timed"
  }
  figure ${name}_slack [ns $slack]
}

report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $out/worst.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end >> $out/worst.rpt
set fields {hierarchical_pins capacitance slew fanout}
report_checks -path_delay max -sort_by_slack -format full_clock_expanded -fields $fields -digits 3 > $out/setup.rpt
report_checks -path_delay min -sort_by_slack -format full_clock_expanded -fields $fields -digits 3 > $out/hold.rpt

# SLACK ACROSS TILE BOUNDARIES
# The worst crossing path of each tile is reported in full, the rest as a list.
set file [open $out/crossing.rpt w]
foreach {delay name} {max setup min hold} {
  set ends [crossing_paths $delay]
  figure ${name}_crossing_endpoints [llength $ends]
  figure ${name}_crossing_slack [ns [[lindex $ends 0 0] slack]]
  puts $file "[string totitle $name] across tile boundaries, worst path to each endpoint\n"
  puts $file [format "%9s  %-24s  %-60s  %s" slack tiles startpoint endpoint]
  foreach entry $ends {
    lassign $entry end start finish tiles
    puts $file [format "%9s  %-24s  %-60s  %s" [ns [$end slack]] [join $tiles ,] $start $finish]
  }
  puts $file ""
  foreach instance $tile_instances {
    set index [lsearch -index 3 $ends *$instance*]
    if {$index < 0} {
      error "no $name path crosses the boundary of $instance"
    }
    set end [lindex $ends $index 0]
    figure ${name}_crossing_slack_$instance [ns [$end slack]]
    sta::redirect_string_begin
    sta::report_path_ends [list $end]
    puts $file "Worst $name path across $instance\n[sta::redirect_string_end]"
  }
}
close $file

puts $figures end
close $figures
