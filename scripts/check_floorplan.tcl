source flow/kit.tcl
source flow/plan.tcl
set level $::env(LEVEL)
set stage_file $::env(CHECK_DB)
source flow/$level.tcl
if {[info exists ::env(CHECK_EDIT)]} {
  set edit $::env(CHECK_EDIT)
}

# TARGETS
# The floorplan and scan targets of the specification, held here apart from the flow's settings.
set targets {
  akaroa_tile {utilization 0.54 top_layer Metal4 supply_layer Metal5 chains 4}
  akaroa_xs {utilization 0.56 top_layer Metal5 supply_layer TopMetal1 chains 4}
}
set utilization_tolerance 0.01
set placed_utilization_limit 0.70
set sram_halo_target 10.0
set channel_limit 30.0
set pin_sides {
  akaroa_tile {feed_* north rec_in_* west rec_out_* east
               {clk rst_n test_mode scan_en scan_in* scan_out* cfg_* slice_*} south}
  akaroa_xs {hit_* west rec_* east {apb_* clk pclk rst_n presetn test_mode scan_en scan_in* scan_out*} south}
}
set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "pass $message"
}

read_db $stage_file
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
proc microns {value} {
  global micron
  expr {$value / double($micron)}
}
if {[info exists edit]} {
  source $edit
}
set target [dict get $targets $level]
set core [$block getCoreArea]
set die [$block getDieArea]

# SETTINGS
set plan_utilization [expr {$level eq "akaroa_tile" ? $tile_utilization : $top_utilization}]
if {abs($plan_utilization - [dict get $target utilization]) > 1e-6} {
  fail "flow utilization $plan_utilization, target [dict get $target utilization]"
}
if {$tile_channel > $channel_limit} {
  fail "flow channel $tile_channel um, limit $channel_limit um"
}
if {$sram_halo < $sram_halo_target - 1e-6} {
  fail "flow SRAM halo $sram_halo um, target $sram_halo_target um"
}
set top_signal [lindex [split $signal_layers -] end]
if {[lsearch $layers $top_signal] > [lsearch $layers [dict get $target top_layer]]} {
  fail "flow routes signals up to $top_signal, limit [dict get $target top_layer]"
}
foreach layer [concat $pin_layers_vertical $pin_layers_horizontal] {
  if {[lsearch $layers $layer] > [lsearch $layers [dict get $target top_layer]]} {
    fail "flow places pins on $layer, above [dict get $target top_layer]"
  }
}
if {[llength $scan_chains] != 2 * [dict get $target chains]} {
  fail "flow stitches [expr {[llength $scan_chains] / 2}] chains, target [dict get $target chains]"
}

# UTILIZATION
# Before placement the cells are the synthesized logic with scan and tie cells, which the core was
# sized for. Timing-driven global placement keeps its repairs, so from then on the cells may grow,
# up to a limit that still routes.
# Keep-outs cover each macro and its halo, clipped to the core; without them the macros count alone.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set area [expr {[microns [$box getDX]] * [microns [$box getDY]]}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![[$inst getMaster] isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set keepouts [lsearch -all -inline -not [lmap blockage [$block getBlockages] {expr {[$blockage isSoft] ? "" : $blockage}}] ""]
set keepout_area 0.0
foreach blockage $keepouts {
  set box [$blockage getBBox]
  set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  set keepout_area [expr {$keepout_area + [microns $width] * [microns $height]}]
}
set blocked [expr {[llength $keepouts] ? $keepout_area : $macro_area}]
set free [expr {[microns [$core dx]] * [microns [$core dy]] - $blocked}]
set utilization [expr {$cell_area / $free}]
set repaired [expr {[file rootname [file tail $stage_file]] ni {floorplan scan pdn}}]
if {$repaired} {
  if {$utilization < [dict get $target utilization] - $utilization_tolerance || $utilization > $placed_utilization_limit} {
    fail [format "utilization %.3f after repair, %.2f to %.2f allowed" $utilization [dict get $target utilization] $placed_utilization_limit]
  } else {
    pass [format "utilization %.3f after repair" $utilization]
  }
} elseif {abs($utilization - [dict get $target utilization]) > $utilization_tolerance} {
  fail [format "utilization %.3f, target %.2f" $utilization [dict get $target utilization]]
} else {
  pass [format "utilization %.3f" $utilization]
}

# PINS
proc side {box} {
  global die
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set wrong 0
foreach {patterns expected} [dict get $pin_sides $level] {
  foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    if {![tcl::mathop::+ 0 {*}[lmap pattern $patterns {string match $pattern $name}]]} continue
    set pins [$port getBPins]
    if {![llength $pins]} {
      fail "pin $name is not placed"
      incr wrong
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {[side $box] ne $expected} {
      fail "pin $name on the [side $box] edge, expected $expected"
      incr wrong
    }
    if {[lsearch $layers $layer] > [lsearch $layers [dict get $target top_layer]]} {
      fail "pin $name on $layer"
      incr wrong
    }
  }
}
if {!$wrong} {
  pass "pin sides and layers"
}

# SUPPLY PINS
foreach net {VDD VSS} {
  set port [$block findBTerm $net]
  if {$port eq "NULL"} {
    fail "no $net supply pin"
    continue
  }
  set found {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      lappend found [[$box getTechLayer] getName]
    }
  }
  set found [lsort -unique $found]
  if {$found ne [list [dict get $target supply_layer]]} {
    fail "$net pins on $found, expected [dict get $target supply_layer]"
  } else {
    pass "$net pins on $found"
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        fail "supply wire of [$net getName] on TopMetal2"
        break
      }
    }
  }
}

# MACROS
# SRAMs: the north row R0 and the south row mirrored, each with its halo as a keep-out that no cell
# enters. Tiles: the north row R0 and the south row mirrored, with channels of at most the limit.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set macros {}
set tiles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "north" : "south"}]
  set expected [expr {$row eq "north" ? "R0" : "MX"}]
  if {[$inst getOrient] ne $expected} {
    fail "[$inst getName] in the $row row is [$inst getOrient], expected $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed"
  }
  if {[string match RM_* [[$inst getMaster] getName]]} {
    lappend macros $inst
  } else {
    lappend tiles $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($sram_halo_target * $micron)}]
  set covered 0
  foreach blockage $keepouts {
    set area [$blockage getBBox]
    if {[$area xMin] <= [$box xMin] - $halo && [$area yMin] <= max([$box yMin] - $halo, [$core yMin]) &&
        [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= min([$box yMax] + $halo, [$core yMax])} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "[$inst getName] has no keep-out of $sram_halo_target um"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    set halo [expr {round($sram_halo_target * $micron) - 1}]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside SRAM halos"
} elseif {[llength $macros]} {
  pass "[llength $macros] SRAMs with halos and orientation"
}

set gaps {}
foreach first $tiles {
  foreach second $tiles {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$b xMin] >= [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend gaps [microns [expr {[$b xMin] - [$a xMax]}]]
    }
    if {[$b yMin] >= [$a yMax] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]} {
      lappend gaps [microns [expr {[$b yMin] - [$a yMax]}]]
    }
  }
}
foreach gap [lsort -unique -real $gaps] {
  if {$gap > $channel_limit + 1e-6} {
    fail "channel of $gap um between tiles, limit $channel_limit um"
  }
}
if {[llength $tiles]} {
  if {[llength $tiles] != 4 || [llength $gaps] != 4} {
    fail "[llength $tiles] tiles with [llength $gaps] channels, expected a 2x2 block"
  } else {
    pass "tiles in a 2x2 block with channels of [lsort -unique -real $gaps] um"
  }
}
if {$level eq "akaroa_xs"} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {abs($ratio - 2.0) > 0.01} {
    fail [format "outline %.3f:1, expected 2:1" $ratio]
  } else {
    pass [format "outline %.3f:1" $ratio]
  }
}

# SCAN CHAINS
# Each chain runs from its scan input through the SCD pins of the scan flops to its scan output,
# never ends on a synchronizer's first stage, and every scan flop is on exactly one chain.
set scan_masters [dict values $scan_twins]
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    incr flops
  }
}
# Repair may have put buffers, inverter pairs or hold delay cells into a chain, and stitching lockup
# latches where a chain changes clock tree; the trace follows them.
proc passes_on {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match {sg13g2_[bi][un][fv]_*} $name] || [string match {sg13g2_dlygate*} $name]
    || ([info exists ::scan_lockup_latch] && $name eq $::scan_lockup_latch)}
}

# The scan flops and output ports that a net reaches through buffers: {flops ports}.
proc chain_loads {net {depth 0}} {
  global scan_masters
  set flops {}
  set ports [lmap port [$net getBTerms] {$port getName}]
  if {$depth > 20} {
    return [list $flops $ports]
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal]} continue
    if {[[$term getMTerm] getName] eq "SCD" && [[$inst getMaster] getName] in $scan_masters} {
      lappend flops $inst
    } elseif {[passes_on $inst]} {
      set next [[$inst getFirstOutput] getNet]
      if {$next ne "NULL"} {
        lassign [chain_loads $next [expr {$depth + 1}]] more_flops more_ports
        lappend flops {*}$more_flops
        lappend ports {*}$more_ports
      }
    }
  }
  list $flops $ports
}

# Chains are stitched after global placement, so an earlier stage has none to trace.
set stitched [expr {[file rootname [file tail $stage_file]] ni {floorplan scan pdn global}}]
if {!$stitched} {
  puts "skip scan chains: [file tail $stage_file] is from before stitching"
  set scan_chains {}
  set flops 0
}
set chained 0
foreach {scan_in scan_out} $scan_chains {
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set last ""
  while {1} {
    lassign [chain_loads $net] next ports
    if {[llength $next] != 1 || $length > $flops} break
    incr length
    set last [lindex $next 0]
    set net [[$last findITerm Q] getNet]
  }
  set ends [expr {[lsearch -exact $ports $scan_out] >= 0}]
  if {!$length || !$ends} {
    fail "chain $scan_in to $scan_out is broken after $length flops"
  } elseif {[string match $synchronizer_first_stages [$last getName]]} {
    fail "chain $scan_in ends on synchronizer stage [$last getName]"
  } else {
    pass "chain $scan_in to $scan_out, $length flops"
  }
  incr chained $length
}
if {$chained != $flops} {
  fail "$chained of $flops scan flops are on a chain"
}

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
