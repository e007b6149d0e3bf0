source flow/common.tcl
source flow/extract.tcl
set view $::env(VIEW)
set handoff $::env(HANDOFF)
set work $::env(HANDOFF_WORK)
set ::clock_tree_built 1

# PARASITICS
# One extraction a corner at nominal RC, its capacitance raised to sign-off's maximum at the slow
# corner and lowered by as much at the fast one.
if {$view eq "spef"} {
  set corner $::env(CORNER)
  set scales [dict create slow $wire_capacitance_scale typ 1.0 fast [expr {2.0 - $wire_capacitance_scale}]]
  read_timing_views [list $corner]
  read_db $out/final.odb
  annotate_extracted $handoff/${top_module}_$corner.spef [dict get $scales $corner]
  exit
}

# NETLIST
# With the antenna diodes, which the parasitics name, and without the fill.
if {$view eq "netlist"} {
  read_db $out/final.odb
  write_verilog -remove_cells $filler_cells $handoff/$top_module.v
  exit
}

# CONSTRAINTS
# Each mode's constraints as plain SDC. Read on the final database with the tree propagated and the
# parasitics of all three corners, the port budgets name the register whose clock arrival lies
# nearest the mean at every corner.
if {$view eq "sdc"} {
  set mode $::env(MODE)
  set corners {slow fast typ}
  read_timing_views $corners
  read_db $out/final.odb
  foreach corner $corners {
    read_spef -corner $corner $handoff/${top_module}_$corner.spef
  }
  read_constraints $mode
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $handoff/$top_module.$mode.sdc

  # The mean clock arrival at the registers, from which the budgets count.
  set file [open $work/$top_module.$mode.latency.txt w]
  foreach clock [all_clocks] {
    foreach corner $corners {
      puts $file "[get_full_name $clock] $corner [format %.3f [mean_clock_arrival $clock $corner]]"
    }
  }
  close $file
  exit
}

# TIMING MODEL
# One corner a session: with several loaded, the fast view gets the slow corner's delays. The plain
# functional constraints are read without their driving cells, because write_timing_model counts a
# driving cell into every arc (sg13g2_buf_8 on clk added 35 ps to every clock-to-output arc at the
# slow corner). Port delays, loads and derates don't enter the arcs.
if {$view eq "lib"} {
  set corner $::env(CORNER)
  read_timing_views [list $corner]
  read_db $out/final.odb
  read_spef $handoff/${top_module}_$corner.spef
  set file [open $handoff/$top_module.func.sdc]
  set lines [split [read $file] \n]
  close $file
  set file [open $work/$top_module.views.sdc w]
  puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
  close $file
  read_sdc $work/$top_module.views.sdc
  write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $handoff/${top_module}_$corner.lib

  # EARLY VIEW
  # write_timing_model gives each clocked output one arc, from its latest path, so a hold check at
  # the chip would read the late time, hundreds of picoseconds after the earliest. The early view
  # moves each clock-to-output table earlier by the spread between the latest and the earliest
  # arrival at the pin, for each clock and edge, timed here without derates at the constraints'
  # loads. The chip reads it for hold (read_liberty -min). The parasitics are read again, because a
  # load set after them is timed wrongly until then.
  foreach side {-early -late} {
    set_timing_derate $side 1.0
  }
  read_spef $handoff/${top_module}_$corner.spef
  sta::worst_slack_cmd max
  set shifts [dict create]
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
      set times [dict create]
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) } [$path tag] -> clock]} continue
          dict lappend times $clock,$side [sta::time_sta_ui [$path arrival]]
        }
        $paths finish
      }
      foreach clock [all_clocks] {
        set name [get_full_name $clock]
        if {![dict exists $times $name,min] || ![dict exists $times $name,max]} continue
        set late [tcl::mathfunc::max {*}[dict get $times $name,max]]
        set early [tcl::mathfunc::min {*}[dict get $times $name,min]]
        set source [get_full_name [lindex [get_property $clock sources] 0]]
        dict set shifts [get_full_name $port],$source,$edge [expr {$late - $early}]
      }
    }
  }

  set file [open $handoff/${top_module}_$corner.lib]
  set lines [split [read $file] \n]
  close $file
  set early {}
  set pin ""
  set related ""
  set clocked 0
  set table ""
  foreach line $lines {
    if {[regexp {^library \((\S+)\)} $line -> name]} {
      set line "library (${name}_early) \{"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set clocked 0
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set clocked 0
      set related ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : rising_edge;} $line]} {
      set clocked 1
    } elseif {[regexp {^\s*(\w+)\(\S*\) \{} $line -> table]} {
    } elseif {$clocked && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]+)("\);)} $line -> head values tail]} {
      set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      if {![dict exists $shifts $pin,$related,$edge]} {
        error "no early arrival at $pin for $related"
      }
      set shift [dict get $shifts $pin,$related,$edge]
      set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value - $shift}]}] ,]$tail
    }
    lappend early $line
  }
  set file [open $handoff/${top_module}_${corner}_early.lib w]
  puts -nonewline $file [join $early \n]
  close $file
  exit
}

# ABSTRACT
# Metal1 to Metal5 are covered whole, 2 um short of the die's edge, where the pins are; the writer
# adds the wires between the edge and the core. TopMetal1 holds the supply pins, and its
# obstruction between them is drawn afterwards (flow/handoff_lef.py). TopMetal2 stays free.
# The connections of every signal pin are listed for the antenna areas.
if {$view eq "lef"} {
  read_db $out/final.odb
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set inset [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [expr {[$die xMin] + $inset}] \
      [expr {[$die yMin] + $inset}] [expr {[$die xMax] - $inset}] [expr {[$die yMax] - $inset}]
  }
  write_abstract_lef $work/$top_module.raw.lef

  set file [open $work/$top_module.pins.txt w]
  foreach port [$block getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} continue
    foreach term [[$port getNet] getITerms] {
      puts $file "[$port getName] [[$term getInst] getName] [[[$term getInst] getMaster] getName]\
        [[$term getMTerm] getName] [$term getIoType]"
    }
  }
  close $file
  exit
}

error "unknown view $view"
