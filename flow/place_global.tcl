source flow/common.tcl
open_stage pdn
set_dont_use $dont_use
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# PORT REGISTERS
# Registers whose budget leaves no time for a wire across the block start at their pins and stay
# there through global placement. Detailed placement then legalizes them beside the pins.
proc port_register {port} {
  global scan_twins
  set net [$port getNet]
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$master getName] ni [dict values $scan_twins]} continue
    set pin [[$term getMTerm] getName]
    if {([$port getIoType] eq "INPUT" && $pin eq "D") || ([$port getIoType] eq "OUTPUT" && $pin eq "Q")} {
      return [$term getInst]
    }
  }
  return ""
}

set core [$block getCoreArea]
set inset [expr {round(2 * $row_height * $micron)}]
set pinned {}
foreach pattern $port_registers {
  foreach port [get_ports $pattern] {
    set term [$block findBTerm [get_full_name $port]]
    set inst [port_register $term]
    if {$inst eq ""} continue
    set box [$term getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend pinned $inst
  }
}
puts "Placed [llength $pinned] port registers at their pins"

# GLOBAL PLACEMENT
# Note that -skip_io turns the timing-driven and routability-driven modes off. A level that pins
# its port registers can place with its ports and give its own options, and the routability mode
# then reads the level's routing layers.
# A level with a placement script of its own runs it in place of the placer call.
if {[info exists place_script]} {
  source $place_script
} elseif {[info exists place_options]} {
  set_routing_resources
  global_placement -density $place_density -overflow $place_overflow {*}$place_options
} else {
  global_placement -density $place_density -overflow $place_overflow -timing_driven -routability_driven -skip_io
}
foreach inst $pinned {
  $inst setPlacementStatus PLACED
}

# The placer leaves some cells on the macros and in keep-outs. Legalizing now moves them out before
# the chains are stitched and timing is repaired, so repair sees the wires they really get. A level
# may let cells move further than the legalizer's default (legalize_displacement): within it, 20
# cells of the top found no place outside the channel's keep-out (trial t12, run r26).
if {[llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] isBlock}] 1]]} {
  if {[info exists legalize_displacement]} {
    detailed_placement -max_displacement $legalize_displacement
  } else {
    detailed_placement
  }
}
report_design_area

save_stage global
