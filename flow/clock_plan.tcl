# PLANNED CLOCK TREE
# Every register sits the same number of buffer levels below its clock port. A clock gate takes the
# place of the first buffer above a leaf, and a free leaf gets a stage buffer there instead. The
# levels above group their loads by halving the set along its longer side, so that each buffer
# drives a compact group, and early groups are padded at the level of the gates.

# Groups of at most size points, halving along the longer side at the median; a point is
# {term x y} in database units. Loads on either side of a tile row never share a group, and a group
# wider or taller than the leaf span is halved again, so that no leaf net crosses a tile or runs
# long enough to slow the clock's edge at its registers.
proc halve_points {points size} {
  if {[llength $points] <= $size} {
    return [split_by_extent $points $::clock_plan_leaf_span]
  }
  set by_y [lsort -integer -index 2 $points]
  set split [row_split $by_y]
  if {$split > 0} {
    return [concat [halve_points [lrange $by_y 0 [expr {$split - 1}]] $size] [halve_points [lrange $by_y $split end] $size]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
  # Halves keep whole groups, so that no group is left with a single load.
  set groups [expr {int(ceil([llength $points] / double($size)))}]
  set split [expr {int(ceil($groups / 2.0)) * int(ceil([llength $points] / double($groups)))}]
  set split [expr {min($split, [llength $points] - 1)}]
  concat [halve_points [lrange $sorted 0 [expr {$split - 1}]] $size] [halve_points [lrange $sorted $split end] $size]
}

# Where points sorted by y part across the tallest gap between them, if that gap is taller than the
# row gap (a tile row stands in it); 0 where no such gap is.
proc row_split {by_y} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set widest [expr {$::clock_plan_row_gap * $micron}]
  set split 0
  for {set i 1} {$i < [llength $by_y]} {incr i} {
    set gap [expr {[lindex $by_y $i 2] - [lindex $by_y [expr {$i - 1}] 2]}]
    if {$gap > $widest} {
      set widest $gap
      set split $i
    }
  }
  return $split
}

# The two halves of a set of tree inputs: across a tile row where the set spans one, so that the
# tree joins north and south only near its top; else at the median along the longer side.
proc natural_halves {points} {
  set by_y [lsort -integer -index 2 $points]
  set split [row_split $by_y]
  if {$split > 0} {
    return [list [lrange $by_y 0 [expr {$split - 1}]] [lrange $by_y $split end]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
}

# Levels that a subtree over the points needs when split into natural halves.
proc subtree_depth {points} {
  if {[llength $points] <= 1} {
    return 0
  }
  lassign [natural_halves $points] low high
  expr {1 + max([subtree_depth $low], [subtree_depth $high])}
}

proc term_points {terms} {
  lmap term $terms {list $term {*}[lrange [$term getAvgXY] 1 2]}
}

# One buffer over each group of loads, at the middle of the group; returns the buffers.
proc drive_groups {groups cell label} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set buffers {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]) / $micron}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]) / $micron}]
    insert_buffer -buffer_cell $cell -load_pins [lmap point $group {pin_of [lindex $point 0]}] \
      -location [list $x $y] -buffer_name clkbuf_$label -net_name clknet_$label
    set net [[lindex $group 0 0] getNet]
    $net setSigType CLOCK
    lappend buffers [driver_inst $net]
  }
  return $buffers
}

proc register_clock_terms {net} {
  lmap term [$net getITerms] {
    if {![$term isInputSignal] || ![[[$term getInst] getMaster] isSequential]} continue
    if {[[[$term getInst] getMaster] getName] in $::clock_gate_cells} continue
    set term
  }
}

# Groups of points no wider or taller than span, halving along the longer side at the median.
proc split_by_extent {points span} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($micron)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($micron)}]
  if {[llength $points] < 2 || max($width, $height) <= $span} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_extent [lrange $sorted 0 [expr {$half - 1}]] $span] [split_by_extent [lrange $sorted $half end] $span]
}

# A clock gate whose registers spread wider than span is cloned, one copy over each compact group,
# with the same enable and test enable. The gate alone would drive long branches that no balance
# can bring back to the others.
proc clone_wide_gates {root span} {
  global clock_gate_cells
  set block [ord::get_db_block]
  set clones 0
  foreach term [$root getITerms] {
    set gate [$term getInst]
    if {![$term isInputSignal] || [[$gate getMaster] getName] ni $clock_gate_cells} continue
    set registers [register_clock_terms [[output_term $gate] getNet]]
    if {![llength $registers]} continue
    set groups [split_by_extent [term_points $registers] $span]
    foreach group [lrange $groups 1 end] {
      set name [$gate getName]_clone[incr clones]
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      foreach pin {GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm CLK] connect $root
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
      lassign [free_point [middle [lmap point $group {term_point [lindex $point 0]}]]] x y
      set micron [$block getDbUnitsPerMicron]
      $clone setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
      $clone setPlacementStatus PLACED
    }
  }
  puts "[$root getName]: $clones clock gate copies over groups wider than $span um"
}

# The tree under one root net. Returns the first-level elements (clock gates and stage buffers),
# each as its clock input and the register clock pins below it.
proc plan_clock_tree {root} {
  global clock_gate_cells clock_plan_cells clock_cluster_size clock_plan_gate_span
  set elements {}
  clone_wide_gates $root $clock_plan_gate_span
  estimate_parasitics -placement

  # leaves under the clock gates
  # A gate moves to the middle of its registers, and over a wide group it drives a subtree of its
  # own with the same depth to each leaf. Balancing then hangs such a gate earlier.
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  foreach term [$root getITerms] {
    set gate [$term getInst]
    if {![$term isInputSignal] || [[$gate getMaster] getName] ni $clock_gate_cells} continue
    set gated [[output_term $gate] getNet]
    set registers [register_clock_terms $gated]
    if {![llength $registers]} continue
    set point [free_point [middle [lmap register $registers {term_point $register}]]]
    $gate setLocation [expr {round([lindex $point 0] * $micron)}] [expr {round([lindex $point 1] * $micron)}]
    set leaves [drive_groups [halve_points [term_points $registers] $clock_cluster_size] [dict get $clock_plan_cells leaf] leaf]
    if {[llength $leaves] > 2} {
      set inputs [term_points [lmap leaf $leaves {input_term $leaf}]]
      set top [plan_subtree $inputs [subtree_depth $inputs]]
    }
    lappend elements [list $term $registers]
  }

  # free leaves and their stage buffers
  set registers [register_clock_terms $root]
  set leaves [drive_groups [halve_points [term_points $registers] $clock_cluster_size] [dict get $clock_plan_cells leaf] leaf]
  foreach leaf $leaves {
    set stage [drive_groups [list [term_points [list [input_term $leaf]]]] [dict get $clock_plan_cells stage] stage]
    lappend elements [list [input_term [lindex $stage 0]] [register_clock_terms [[output_term $leaf] getNet]]]
  }

  # upper levels
  set points [term_points [lmap element $elements {lindex $element 0}]]
  set depth [subtree_depth $points]
  set top [plan_subtree $points $depth]

  # trunk from the clock's source to the top of the tree
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set source [lindex [$root getBTerms] 0]
  if {$source eq ""} {
    set source_point [term_point [output_term [driver_inst $root]]]
  } else {
    set source_point [list [expr {[[$source getBBox] xMin] / double($micron)}] [expr {[[$source getBBox] yMin] / double($micron)}]]
  }
  set trunk [expr {int([distance [term_point $top] $source_point] / $::clock_plan_repeat)}]
  repeat_toward $top [term_point $top] $source_point $trunk
  puts [format "%s: %d gates and stage buffers, %d levels above them, %d repeaters in the trunk" \
    [$root getName] [llength $elements] $depth $trunk]
  return $elements
}

# A subtree of exactly depth levels over the points, in natural halves; returns the clock input at
# its top. The depth is at least subtree_depth of the points. A half that needs fewer levels than its
# sibling gets one chain of buffers over its own top, not one under each of its loads.
proc plan_subtree {points depth} {
  global clock_plan_cells
  if {$depth == 0} {
    return [lindex $points 0 0]
  }
  set need [subtree_depth $points]
  if {$need < $depth} {
    set term [plan_subtree $points $need]
    for {set level [expr {$need + 1}]} {$level <= $depth} {incr level} {
      set term [input_term [drive_at [list $term] [term_point $term] [dict get $clock_plan_cells lower] level$level]]
    }
    return $term
  }
  set halves [natural_halves $points]
  join_pair [lmap half $halves {plan_subtree $half [expr {$depth - 1}]}] $depth
}

# A buffer midway between two clock inputs, with as many repeaters toward each as the longer side
# needs; returns the buffer's input.
proc join_pair {terms level} {
  global clock_plan_cells clock_plan_repeat
  set points [lmap term $terms {term_point $term}]
  set middle [free_point [middle $points]]
  set length [tcl::mathfunc::max {*}[lmap point $points {distance $point $middle}]]
  set repeats [expr {int($length / $clock_plan_repeat)}]
  set loads [lmap term $terms point $points {repeat_toward $term $point $middle $repeats}]
  set cell [dict get $clock_plan_cells [expr {$length < $clock_plan_repeat / 2 ? "lower" : "upper"}]]
  input_term [drive_at $loads $middle $cell level$level]
}

# Repeaters on the way from a clock input at point toward another point, evenly spaced; returns
# the clock input furthest along.
proc repeat_toward {term point toward count} {
  global clock_plan_cells
  for {set i $count} {$i >= 1} {incr i -1} {
    set fraction [expr {$i / double($count + 1)}]
    set spot [free_point [list [expr {[lindex $toward 0] + ([lindex $point 0] - [lindex $toward 0]) * $fraction}] \
      [expr {[lindex $toward 1] + ([lindex $point 1] - [lindex $toward 1]) * $fraction}]]]
    set term [input_term [drive_at [list $term] $spot [dict get $clock_plan_cells upper] repeat]]
  }
  return $term
}

proc drive_at {terms point cell label} {
  insert_buffer -buffer_cell $cell -load_pins [lmap term $terms {pin_of $term}] -location $point \
    -buffer_name clkbuf_$label -net_name clknet_$label
  set net [[lindex $terms 0] getNet]
  $net setSigType CLOCK
  driver_inst $net
}

# The nearest point outside every macro and its halo, in microns.
proc free_point {point} {
  global sram_halo tile_halo
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($micron)}}] \
    core_x0 core_y0 core_x1 core_y1
  lassign $point x y
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] getName] in $::sram_masters ? $sram_halo : $tile_halo}]
    set x0 [expr {[$box xMin] / double($micron) - $halo - 1}]
    set y0 [expr {[$box yMin] / double($micron) - $halo - 1}]
    set x1 [expr {[$box xMax] / double($micron) + $halo + 1}]
    set y1 [expr {[$box yMax] / double($micron) + $halo + 1}]
    if {[[$inst getMaster] getName] in $::sram_masters} {
      # An SRAM's keep-out reaches the lift further on its pin side.
      if {[$inst getOrient] eq "R0"} {
        set y0 [expr {$y0 - $::sram_lift}]
      } else {
        set y1 [expr {$y1 + $::sram_lift}]
      }
    }
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    # The SRAM rows stand in the core's margin, so a keep-out edge can lie outside the core.
    set moves {}
    foreach move [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
      lassign $move move_x move_y
      if {$move_x >= $core_x0 && $move_x <= $core_x1 && $move_y >= $core_y0 && $move_y <= $core_y1} {
        lappend moves $move
      }
    }
    if {![llength $moves]} continue
    set best [lindex [lsort -real -index 0 [lmap move $moves {list [distance $move $point] $move}]] 0 1]
    lassign $best x y
  }
  list $x $y
}

# Mean arrival at the slow corner over each element's registers.
proc element_arrivals {elements clock} {
  sta::worst_slack_cmd max
  lmap element $elements {
    set total 0.0
    foreach term [lindex $element 1] {
      set arrival [dict get [::clock_arrival::at_vertex [lindex [[pin_of $term] vertices] 0] rise] $clock slow]
      set total [expr {$total + [sta::time_sta_ui $arrival]}]
    }
    expr {$total / [llength [lindex $element 1]]}
  }
}

# Mean arrival of each element's registers and the arrival at its clock input, at the slow corner.
proc element_timing {elements clock} {
  set means [element_arrivals $elements $clock]
  set inputs [lmap element $elements {
    sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [[pin_of [lindex $element 0]] vertices] 0] rise] $clock slow]
  }]
  list $means $inputs
}

# The elements are brought to the given quantile of their mean arrivals in rounds: a late one is
# lifted one level up the tree, to the driver of its driver, and early ones get pad buffers
# (pad_shared).
proc balance_elements {elements clock quantile tolerance rounds} {
  global clock_plan_cells clock_plan_pad_delay clock_cluster_size legalize_options
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  estimate_parasitics -placement
  set means [element_arrivals $elements $clock]
  set target [lindex [lsort -real $means] [expr {int($quantile * ([llength $means] - 1))}]]
  for {set round 1} {$round <= $rounds} {incr round} {
    # Lifts first, then the parasitics again, since insert_buffer trips over the rewired nets. A
    # late element climbs to the first tree buffer up its path whose output arrives as early as
    # its input should.
    set lifted 0
    set leads {}
    set arrivals [lindex [element_timing $elements $clock] 1]
    foreach element $elements mean $means input $arrivals {
      set term [lindex $element 0]
      lappend leads [expr {$target - $mean}]
      if {$mean > $target + $tolerance} {
        set wanted [expr {$input - ($mean - $target)}]
        set net [$term getNet]
        set upper ""
        while {1} {
          set driver [driver_inst $net]
          if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} break
          set net [[input_term $driver] getNet]
          if {[llength [$net getITerms]] <= $clock_cluster_size} {
            set upper $net
          }
          set source [driver_inst $net]
          if {$source eq ""} break
          set at [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [[pin_of [output_term $source]] vertices] 0] rise] $clock slow]]
          if {$at <= $wanted} break
        }
        if {$upper eq ""} continue
        $term disconnect
        $term connect $upper
        lset leads end 0.0
        incr lifted
      }
    }
    prune_clock_buffers
    estimate_parasitics -placement
    set padded [pad_shared $elements $leads $tolerance]
    set sorted [lsort -real $means]
    puts [format "%s round %d: elements %.3f to %.3f ns, target %.3f ns, %d lifted, %d padded" $clock $round \
      [lindex $sorted 0] [lindex $sorted end] $target $lifted $padded]
    if {!$lifted && !$padded} break
    estimate_parasitics -placement
    set means [element_arrivals $elements $clock]
  }
  set sorted [lsort -real $means]
  puts [format "%s balanced: elements %.3f to %.3f ns" $clock [lindex $sorted 0] [lindex $sorted end]]
  detailed_placement {*}$legalize_options
}

# Pads for early elements, shared along the tree. Each tree buffer gets as many pads in front of it as
# the least lead among all the elements below it allows, from the top down, and an element then pads
# what is left of its own lead beyond the tolerance. Run r18 padded each element alone: 679 pads,
# 611 of them among the expanders, which pushed their logic hundreds of micrometres in legalization.
# Leads are in ns, one for each element; returns the number of places padded.
proc pad_shared {elements leads tolerance} {
  global clock_plan_cells clock_plan_pad_delay
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  # each element's path of tree buffers, from the top
  set least [dict create]
  set paths {}
  foreach element $elements lead $leads {
    set path {}
    set net [[lindex $element 0] getNet]
    while {1} {
      set driver [driver_inst $net]
      if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} break
      set path [linsert $path 0 [$driver getName]]
      set net [[input_term $driver] getNet]
    }
    lappend paths $path
    foreach name $path {
      if {![dict exists $least $name] || $lead < [dict get $least $name]} {
        dict set least $name $lead
      }
    }
  }
  # pads from the top down: a buffer's share is what its least lead leaves over its ancestors' pads
  set pads [dict create]
  set places 0
  set block [ord::get_db_block]
  foreach element $elements lead $leads path $paths {
    set above 0.0
    foreach name $path {
      if {![dict exists $pads $name]} {
        set count [expr {max(0, int(([dict get $least $name] - $above) / $clock_plan_pad_delay))}]
        dict set pads $name $count
        if {$count} {
          set inst [$block findInst $name]
          pad_term [input_term $inst] $count
          incr places
        }
      }
      set above [expr {$above + [dict get $pads $name] * $clock_plan_pad_delay}]
    }
    set rest [expr {$lead - $above}]
    if {$rest > $tolerance} {
      pad_term [lindex $element 0] [expr {max(1, int($rest / $clock_plan_pad_delay))}]
      incr places
    }
  }
  return $places
}

# Pad buffers in front of a clock input, beside it.
proc pad_term {term count} {
  global clock_plan_cells
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [lrange [$term getAvgXY] 1 2] x y
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell [dict get $clock_plan_cells pad] -load_pins [pin_of $term] \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name clkbuf_pad -net_name clknet_pad
    [$term getNet] setSigType CLOCK
    set term [input_term [driver_inst [$term getNet]]]
  }
}

# Tree buffers left without loads go, up the tree.
proc prune_clock_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match clkbuf_* [$inst getName]]} continue
      set net [[output_term $inst] getNet]
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
      foreach term [$inst getITerms] {
        if {[$term getSigType] ni {POWER GROUND} && [$term getNet] ne "NULL"} {
          $term disconnect
        }
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  puts "Removed $removed clock buffers without loads"
}
