source flow/common.tcl
source flow/extract.tcl
set view $::env(VIEW)
set stage $::env(ABSTRACT_STAGE)
set block_name $top_module

# PHYSICAL VIEW
# The tile's signal layers are covered whole, short of the pins on its edges and the Metal4
# corridors left to the top, so that the level above never routes through the tile's own wiring.
# Metal5 stays open between the supply straps. The tile's own blockages of the corridors go first.
if {$view eq "lef"} {
  read_db $out/$stage.odb
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set inset [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
  }
  foreach layer {Metal1 Metal2 Metal3 Metal4} {
    set edges [list [expr {[$die xMin] + $inset}]]
    if {$layer eq "Metal4"} {
      foreach edge $top_corridors {
        lappend edges [expr {round($edge * [$block getDbUnitsPerMicron])}]
      }
    }
    lappend edges [expr {[$die xMax] - $inset}]
    foreach {west east} $edges {
      odb::dbObstruction_create $block [$tech findLayer $layer] \
        $west [expr {[$die yMin] + $inset}] $east [expr {[$die yMax] - $inset}]
    }
  }
  write_abstract_lef $out/$block_name.lef

  # The writer repeats the Metal5 supply straps as obstructions, which keeps the top's grid from
  # dropping vias on them. They are pins already, so the repeats are dropped.
  set file [open $out/$block_name.lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set layer ""
  set in_obstruction 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
    }
    if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      if {$layer eq "Metal5"} continue
    }
    if {$in_obstruction && $layer eq "Metal5" && [regexp {^\s*RECT} $line]} continue
    lappend kept $line
  }
  set file [open $out/$block_name.lef w]
  puts -nonewline $file [join $kept \n]
  close $file
  exit
}

# TIMING VIEW
# One corner a session, so each view gets its own clock to output. From a database with a clock
# tree the arcs count from the clock pin through the tree, and the clock pin carries the tree's
# insertion delay, which the level above balances against.
set ::timing_views 1
if {$stage ne "placed"} {
  set ::clock_tree_built 1
}
read_timing_views [list $view]
read_db $out/$stage.odb
read_constraints
if {$stage eq "placed"} {
  set_parasitic_estimates
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  # sign-off's RC at each corner over the nominal rules
  set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $view]
  annotate_extracted $out/abstract_$view.spef $capacitance_scale
}
write_timing_model -library_name ${block_name}_$view -cell_name $block_name $out/${block_name}_$view.lib

# INPUT EDGES
# The arcs are written for a sharp edge at each input (no driver), and the input buffers behind the
# pins slow by about a quarter of any extra input slew: on run r25's routed top, 381 of the tile's 852
# input pins saw edges over 0.5 ns, up to 2.25 ns, and an SRAM word reached tile 1 at 1.75 ns, which
# cost 0.34 ns in the flat timing that the top's own timing did not see. Each input but the clock
# therefore carries a transition limit, which the level above repairs to and sign-off checks there.
set input_slew_limit 0.5   ;# ns
set path $out/${block_name}_$view.lib
set file [open $path]
set lines [split [read $file] \n]
close $file
set kept {}
set pin ""
set limited 0
foreach line $lines {
  regexp {^\s*(?:pin|bus)\("?([^")]+)"?\)} $line -> pin
  lappend kept $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ne "clk"} {
    lappend kept "${indent}max_transition : $input_slew_limit;"
    incr limited
  }
}
if {!$limited} {
  error "no input pin found in $path"
}
set file [open $path w]
puts -nonewline $file [join $kept \n]
close $file
puts "Limited the transition at $limited input pins and buses to $input_slew_limit ns"
