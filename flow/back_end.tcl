# The kit's antenna diode and its pin.
set antenna_diode {sg13g2_antennanp A}

# The functional constraints hold scan_en low. Repair skips a constant net and leaves the shift
# paths (Q to SI) untimed, so design rules and hold are repaired with scan_en free, as the shift
# mode times it.
proc scan_enable_free {script} {
  global scan_enable_port
  unset_case_analysis [get_ports $scan_enable_port]
  uplevel 1 $script
  set_case_analysis 0 [get_ports $scan_enable_port]
}

# The tree builder leaves the root of a small gated tree driving every leaf buffer when the
# branches are shorter than the buffer distance. Such a driver's loads are shared out along the
# longer side of their spread among new buffers of its own type, which adds one level to that tree.
# New clock buffers and nets get plain names, which the tool numbers. Names built from hierarchical
# net names came out with an unmatched bracket, which broke the SPEF written at sign-off.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set driver [output_term $inst]
    set net [$driver getNet]
    set loads [lmap term [$net getITerms] {
      if {$term eq $driver} continue
      list $term {*}[lrange [$term getAvgXY] 1 2]
    }]
    if {[llength $loads] <= $limit} continue
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      set group [lrange $sorted $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $micron}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]) / $micron}]
      insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins [lmap load $group {pin_of [lindex $load 0]}] \
        -location [list $x $y] -buffer_name clkbuf_split -net_name clknet_split
      [[lindex $group 0 0] getNet] setSigType CLOCK
      incr split
    }
  }
  puts "Inserted $split buffers on clock nets over the fanout limit"
}

# The tree builder puts SRAMs on one tree with the hardened blocks, whose clock pins it drives early
# by the blocks' own insertion delay. The SRAM clock pins are therefore taken off the clock before the
# tree is built, and each is hung on the register tree afterwards, through a buffer of its own beside
# the leaf buffer nearest to it.
proc detach_sram_clocks {} {
  global sram_masters
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
      if {![sta::is_clock [get_pins [$inst getName]/[[$term getMTerm] getName]]]} continue
      lappend detached [list $term [$term getNet]]
      $term disconnect
    }
  }
  puts "Took [llength $detached] SRAM clock pins off the clock"
  return $detached
}

# An SRAM takes its clock from the nearest buffer of the register tree at a given level, through a
# buffer of its own beside its clock pin. Its inputs need 0.78 ns of hold at the slow corner, so a
# clock as late as the registers' leaves calls for hold buffers on every input. Hung beside the
# nearest leaf with room, the SRAMs were clocked up to 1.4 ns after the registers that write them.
proc attach_sram_clocks {detached level} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set sources {}
  foreach inst [$block getInsts] {
    if {[regexp "^clkbuf_${level}_\\d+_\\d+_.*_regs\$" [$inst getName]]} {
      lappend sources $inst
    }
  }
  if {![llength $sources]} {
    error "the register tree has no buffer at level $level"
  }
  foreach entry $detached {
    lassign $entry term root
    lassign [lrange [$term getAvgXY] 1 2] x y
    set best ""
    foreach source $sources {
      lassign [$source getLocation] source_x source_y
      set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $source
        set best_distance $distance
      }
    }
    $term connect [[output_term $best] getNet]
    estimate_parasitics -placement
    insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [pin_of $term] \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name clkbuf_sram -net_name clknet_sram
    [$term getNet] setSigType CLOCK
  }
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return $term
    }
  }
}

# A hardened block's clock pin shares the tree builder's macro tree with the clock gates, which then
# get delay buffers by the hundred to match the block's insertion delay. The block clock pins are
# therefore taken off before the tree is built and get a branch of their own afterwards.
proc detach_block_clocks {} {
  global sram_masters
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $sram_masters} continue
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
      if {![sta::is_clock [pin_of $term]]} continue
      lappend detached [list $term [$term getNet]]
      $term disconnect
    }
  }
  puts "Took [llength $detached] block clock pins off the clock"
  return $detached
}

# The branch runs from the clock port to a hub at the middle of the block pins, and from there to a
# buffer beside each group of pins, with a repeater every buffer distance. The tree builder can't be
# run a second time in one session (CTS-0065), so the branch is built here. The earlier of the
# branch and the level's own tree is then padded at its root, buffer by buffer, until the blocks'
# registers and this level's own meet on average at the slow corner.
proc attach_block_clocks {detached} {
  global clock_root_buffer clock_cluster_diameter
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set roots [dict create]
  foreach entry $detached {
    lassign $entry term root
    dict lappend roots [$root getName] $term
  }
  dict for {name terms} $roots {
    set root [$block findNet $name]
    set level_loads {}
    foreach term [$root getITerms] {
      if {[$term getIoType] eq "INPUT"} {
        lappend level_loads [pin_of $term]
      }
    }
    set port [lindex [$root getBTerms] 0]
    set source [list [expr {[[$port getBBox] xMin] / double($micron)}] [expr {[[$port getBBox] yMin] / double($micron)}]]

    # groups of pins, the hub at their middle
    set groups {}
    foreach term $terms {
      set point [lmap value [lrange [$term getAvgXY] 1 2] {expr {$value / double($micron)}}]
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] centre members
        if {[distance $centre $point] <= $clock_cluster_diameter} {
          lappend members $term
          lset groups $i [list [middle [lmap member $members {term_point $member}]] $members]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $point [list $term]]
      }
    }
    set hub [middle [lmap group $groups {lindex $group 0}]]

    # branch
    set ::branch_count 0
    set net [buffer_chain $name $root $source $hub]
    set hub_net [add_clock_buffer $name $net $hub]
    foreach group $groups {
      lassign $group centre members
      set group_net [add_clock_buffer $name [buffer_chain $name $hub_net $hub $centre] $centre]
      foreach term $members {
        $term connect $group_net
      }
    }
    set branch_load [pin_of [input_term [$block findInst ${name}_blocks_1]]]
    detailed_placement
    estimate_parasitics -placement

    # padding
    set clock [clock_of_port [$port getName]]
    set block_pins [lmap term $terms {pin_of $term}]
    for {set step 1} {$step <= 40} {incr step} {
      set offset [expr {[block_latency $block_pins $clock] - [level_latency $clock]}]
      puts [format "blocks on %s arrive %+.3f ns from the registers of this level" $name $offset]
      if {abs($offset) < 0.06} break
      set loads $branch_load
      if {$offset > 0} {
        set loads $level_loads
      }
      insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads -location $source \
        -buffer_name clkbuf_pad -net_name clknet_pad
      set pad [driver_inst [[term_of [lindex $loads 0]] getNet]]
      [[output_term $pad] getNet] setSigType CLOCK
      if {$offset > 0} {
        set level_loads [list [pin_of [input_term $pad]]]
      } else {
        set branch_load [pin_of [input_term $pad]]
      }
      estimate_parasitics -placement
    }
  }
}

# Repeaters from one point toward another, one every buffer distance; returns the last net.
proc buffer_chain {name net from to} {
  global clock_buffer_distance
  set count [expr {int([distance $from $to] / $clock_buffer_distance)}]
  lassign $from x0 y0
  lassign $to x1 y1
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {$i / double($count + 1)}]
    set net [add_clock_buffer $name $net [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]]
  }
  return $net
}

proc add_clock_buffer {name net point} {
  global clock_root_buffer
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set label ${name}_blocks_[incr ::branch_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $label]
  set output [odb::dbNet_create $block $label]
  $output setSigType CLOCK
  [input_term $buffer] connect $net
  [output_term $buffer] connect $output
  $buffer setLocation [expr {round([lindex $point 0] * $micron)}] [expr {round([lindex $point 1] * $micron)}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc term_point {term} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [lrange [$term getAvgXY] 1 2] {expr {$value / double($micron)}}
}

proc middle {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Mean clock arrival at the slow corner over this level's registers, in ns.
proc level_latency {clock} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend times [dict get $corners slow]
  }
  sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Mean clock arrival at the slow corner over the blocks' registers: the arrival at each block's
# clock pin and the insertion delay that its slow view gives.
proc block_latency {pins clock} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock slow]
    set total [expr {$total + [sta::time_sta_ui $arrival] + [block_insertion $pin slow]}]
  }
  expr {$total / [llength $pins]}
}

# Insertion delay of a block's clock pin, the mean of the early and late clock tree paths (rise) of
# its view.
proc block_insertion {pin corner} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  foreach view [block_views] {
    if {[dict get $view name] eq $master} {
      set path [dict get $view $corner]
    }
  }
  set name [get_property $pin lib_pin_name]
  set inside 0
  set kind ""
  set times {}
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin_name]} {
      set inside [expr {$pin_name eq $name}]
    } elseif {$inside && [regexp {timing_type : (min|max)_clock_tree_path} $line -> kind]} {
    } elseif {$inside && $kind ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> time]} {
      lappend times $time
      set kind ""
    }
  }
  if {[llength $times] < 2} {
    error "the view $path gives no clock tree path for $name"
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

proc clock_of_port {port} {
  foreach clock [all_clocks] {
    if {$port in [get_full_name [get_property $clock sources]]} {
      return [get_full_name $clock]
    }
  }
  error "no clock is defined on $port"
}

proc term_of {pin} {
  [ord::get_db_block] findITerm [get_full_name $pin]
}

proc driver_inst {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return [$term getInst]
    }
  }
}

proc pin_of {term} {
  get_pins [[$term getInst] getName]/[[$term getMTerm] getName]
}

proc input_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND}} {
      return $term
    }
  }
}

# Slack and design rule figures of a stage, one line each, with its worst paths beside them.
proc report_stage_timing {stage} {
  global out
  set file [open $out/${stage}_timing.rpt w]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    report_line $file "setup_wns_$corner" [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    report_line $file "setup_tns_$corner" [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    report_line $file "hold_wns_$corner" [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    report_line $file "hold_tns_$corner" [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  scan_enable_free {
    set scene [sta::find_scene fast]
    report_line $file hold_wns_fast_scan_en_free [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  # The counts read the limit checkers, which the report sets up.
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_drv.rpt
  report_line $file max_slew_violations [sta::max_slew_violation_count]
  report_line $file max_capacitance_violations [sta::max_capacitance_violation_count]
  report_line $file max_fanout_violations [sta::max_fanout_violation_count]
  close $file
  puts [read_text $out/${stage}_timing.rpt]

  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 3 > $out/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 3 > $out/${stage}_hold.rpt
  report_checks -path_delay max -group_path_count 20 -format end > $out/${stage}_endpoints.rpt
  report_checks -path_delay min -group_path_count 20 -format end >> $out/${stage}_endpoints.rpt
}

# Latency and skew of the tree at each corner, from the mean of early and late arrival at every
# register clock pin, as the port budgets count them. Clock gates are no sinks and are left out.
proc report_clock_tree {stage} {
  global out
  set file [open $out/${stage}_clock.rpt w]
  set arrivals [dict create]
  set slew 0.0
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend arrivals $clock,$corner $time
      }
      set pin_slew [get_property $pin slew_max]
      set slew [expr {max($slew, $pin_slew)}]
    }
  }
  dict for {key times} $arrivals {
    lassign [split $key ,] clock corner
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    report_line $file "${clock}_sinks" [llength $times]
    foreach {name value} [list min [lindex $times 0] mean $mean max [lindex $times end]] {
      report_line $file "${clock}_latency_${name}_$corner" [format %.3f [sta::time_sta_ui $value]]
    }
    report_line $file "${clock}_skew_$corner" [format %.3f [sta::time_sta_ui [expr {[lindex $times end] - [lindex $times 0]}]]]
  }
  report_line $file clock_pin_slew_max [format %.3f $slew]

  # Macro clock pins, a hardened block's with the insertion delay of its view added
  global sram_masters
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
      set pin [pin_of $term]
      if {![sta::is_clock $pin]} continue
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {corner time} $corners {
          set latency [sta::time_sta_ui $time]
          if {[[$inst getMaster] getName] ni $sram_masters} {
            set latency [expr {$latency + [block_insertion $pin $corner]}]
          }
          report_line $file "[get_full_name $pin]_$corner" [format %.3f $latency]
        }
      }
    }
  }
  close $file
  puts [read_text $out/${stage}_clock.rpt]
  report_clock_skew -setup -digits 3 >> $out/${stage}_clock.rpt
  report_clock_skew -hold -digits 3 >> $out/${stage}_clock.rpt
  report_clock_latency -digits 3 >> $out/${stage}_clock.rpt
}

# Markers in the detailed router's report, one "violation type" line each.
proc drc_count {path} {
  regexp -all -line {^\s*violation type:} [read_text $path]
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
