# FENCES
# Each expander with its hit intake is kept beside its channel map: in the west strip from the
# channel to the core edge, the row end west of the map and the band under the map. The placer
# takes no fence beside macros, so a first placement finds every cell a place, the cells that it
# left outside their fence are moved inside it beside their neighbours there, and the level's
# placement starts from there.
proc microns {value} {
  global micron
  expr {$value / double($micron)}
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $x && $x < $x1 && $y0 <= $y && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc centre {inst} {
  set cell [$inst getBBox]
  list [expr {([$cell xMin] + [$cell xMax]) / 2}] [expr {([$cell yMin] + [$cell yMax]) / 2}]
}

# The point of the fence nearest to a place outside it.
proc nearest_inside {x y boxes} {
  set best ""
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set inner_x [expr {min(max($x, $x0), $x1 - 1)}]
    set inner_y [expr {min(max($y, $y0), $y1 - 1)}]
    set distance [expr {abs($inner_x - $x) + abs($inner_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set point [list $inner_x $inner_y]
    }
  }
  return $point
}

# MEMBERS
source flow/units.tcl
set units [unit_members $block]

# BOXES
set core [$block getCoreArea]
set tiles [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master && [regexp $tile_index [$inst getName] -> index]} {
    dict set tiles $index [$inst getBBox]
  }
}
set north_tile [dict get $tiles 0]
set south_tile [dict get $tiles 1]
set channel_middle [microns [expr {([$south_tile yMax] + [$north_tile yMin]) / 2}]]
set strip_right [expr {[microns [$north_tile xMin]] - $tile_halo}]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set fence_boxes [dict create]
foreach row {north south} {
  set pattern [dict get $sram_rows $row west]
  set map [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern] 0]
  set map [[$block findInst $map] getBBox]
  set map_left [expr {[microns [$map xMin]] - $sram_halo}]
  set map_right [expr {[microns [$map xMax]] + $sram_gap / 2}]
  if {$row eq "north"} {
    set band_bottom [expr {[microns [$north_tile yMax]] + $tile_halo}]
    set band_top [expr {[microns [$map yMin]] - $sram_halo - $sram_lift}]
    set strip [list $core_left [expr {$channel_middle + $fence_gap / 2}] $strip_right $core_top]
    set row_end [list $strip_right $band_bottom $map_left $core_top]
  } else {
    set band_bottom [expr {[microns [$map yMax]] + $sram_halo + $sram_lift}]
    set band_top [expr {[microns [$south_tile yMin]] - $tile_halo}]
    set strip [list $core_left $core_bottom $strip_right [expr {$channel_middle - $fence_gap / 2}]]
    set row_end [list $strip_right $core_bottom $map_left $band_top]
  }
  set expander_boxes [list $strip $row_end [list $map_left $band_bottom $map_right $band_top]]
  dict set fence_boxes $row [lmap box $expander_boxes {lmap value $box {expr {round($value * $micron)}}}]
}

# BANK FENCES
# The feeders of a bank stay in its own row: the feed band from the row end to the east core edge
# and the half of the east strip beside it.
set core_right [microns [$core xMax]]
set east_right [expr {[microns [[dict get $tiles 2] xMax]] + $tile_halo}]
foreach {row bank} {north g_bank[0] south g_bank[1]} {
  set pattern [dict get $sram_rows $row west]
  set map [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern] 0]
  set map [[$block findInst $map] getBBox]
  if {$row eq "north"} {
    set band_bottom [expr {[microns [$north_tile yMax]] + $tile_halo}]
    set band_top [expr {[microns [$map yMin]] - $sram_halo - $sram_lift}]
    set strip [list $east_right $channel_middle $core_right $core_top]
  } else {
    set band_bottom [expr {[microns [$map yMax]] + $sram_halo + $sram_lift}]
    set band_top [expr {[microns [$south_tile yMin]] - $tile_halo}]
    set strip [list $east_right $core_bottom $core_right $channel_middle]
  }
  set boxes [list [list $strip_right $band_bottom $east_right $band_top] $strip]
  dict set fences ${row}_bank [list $bank]
  dict set fence_boxes ${row}_bank [lmap box $boxes {lmap value $box {expr {round($value * $micron)}}}]
}

# EAST FENCES
# Units that serve the pins east of an SRAM row stay at that row's east end.
set last_sram [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tile_master} continue
  set row [expr {[$inst getOrient] eq "R0" ? "north" : "south"}]
  if {![dict exists $last_sram $row] || [[$inst getBBox] xMax] > [dict get $last_sram $row]} {
    dict set last_sram $row [[$inst getBBox] xMax]
  }
}
dict for {row members} $east_fences {
  set left [expr {[microns [dict get $last_sram $row]] + $sram_halo}]
  if {$row eq "north"} {
    set box [list $left [expr {[microns [$north_tile yMax]] + $tile_halo}] $core_right $core_top]
  } else {
    set box [list $left $core_bottom $core_right [expr {[microns [$south_tile yMin]] - $tile_halo}]]
  }
  dict set fences ${row}_east $members
  dict set fence_boxes ${row}_east [list [lmap value $box {expr {round($value * $micron)}}]]
}

# TABLE WORD FENCES
# A table's word is registered straight from DOUT by top-level registers, which stay in the band
# under their macro.
foreach {pattern registers} $table_registers {
  set macro [lindex [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    set inst
  }] 0]
  set box [$macro getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  if {[$macro getOrient] eq "R0"} {
    set bounds [list $x0 [expr {[microns [$north_tile yMax]] + $tile_halo}] $x1 [expr {[microns [$box yMin]] - $sram_halo - $sram_lift}]]
  } else {
    set bounds [list $x0 [expr {[microns [$box yMax]] + $sram_halo + $sram_lift}] $x1 [expr {[microns [$south_tile yMin]] - $tile_halo}]]
  }
  set members [lmap inst [$block getInsts] {
    if {![string match $registers [string map {\\ {}} [$inst getName]]]} continue
    set inst
  }]
  foreach inst $members {
    dict set units $inst $registers
  }
  dict set fences $registers [list $registers]
  dict set fence_boxes $registers [list [lmap value $bounds {expr {round($value * $micron)}}]]
}

# HEADER REGISTERS
# The sequencer's slice header registers take the top's net names and so join no unit. Each loads
# the four tiles and the feeders, whose pins leave a register free anywhere between the tile
# columns, and the V and U headers each take their count from all 56 of an expander's slot counts.
# On 689818a the V header stood at a mean of x 1,539 um and drew the V expander's slot counts to the
# north feed band at x 1,124 to 1,893 um (run r33); in a fence, which only seeds the placement, it
# went to the north band and the east strip (run r34, trials S and S2). The header registers are
# held at the west end of the channel between the tile rows, beside the sequencer, through global
# placement, as the port registers are at their pins. With the shared logic cloned (below), the
# slot counts then stood beside them, and setup after placement repair was -2.25 ns (TNS -24.2 ns)
# against -3.26 ns (TNS -204.7 ns) (run r34, trial S4).
set held_headers {}
if {[info exists header_registers]} {
  set header_x [expr {round(($core_left + $strip_right) / 2 * $micron)}]
  set header_y [expr {round($channel_middle * $micron)}]
  set step [expr {round(8 * $micron)}]
  set index 0
  foreach inst [$block getInsts] {
    if {![string match $header_registers [string map {\\ {}} [$inst getName]]]} continue
    $inst setLocation [expr {$header_x + ($index % 4 - 2) * 2 * $step}] [expr {$header_y + ($index / 4 - 2) * $step}]
    $inst setPlacementStatus FIRM
    lappend held_headers $inst
    incr index
  }
  puts "Holding [llength $held_headers] slice header registers beside the sequencer"
}

# CHANNEL KEEP-OUT
# The west half of the channel between the tile rows carries the slice buses to the east tiles. On
# trial t10's global route (run r23) the wires that found no room there dropped into the tiles on
# Metal4 outside the tiles' corridors, which the detailed route left as Metal5 shorts across a
# tile's supply strap; cells placed in the channel added to its load (trial e2's net16982 ran from a
# buffer beside the west tiles' pins to gates 700 to 1,100 um further east in the channel). From
# channel_keepout um east of the west tiles' channel-side pins to the column channel, placement and
# its repair keep out, so that the channel carries wires. The keep-out goes at the clock tree stage,
# whose buffers join the north and south halves of the tree in the channel: with the rows there cut
# (trial t12, run r26), legalization pushed them away and the tree spread over 2.1 ns.
if {[info exists channel_keepout]} {
  set west_tile ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master && [regexp $tile_index [$inst getName] -> index] && $index == 0} {
      set west_tile $inst
    }
  }
  set clock_nets {}
  foreach clock [all_clocks] {
    foreach port [get_full_name [get_property $clock sources]] {
      lappend clock_nets [[[$block findBTerm $port] getNet] getName]
    }
  }
  set tile_bottom [[$west_tile getBBox] yMin]
  set pins_east 0
  foreach term [$west_tile getITerms] {
    if {[$term getNet] eq "NULL" || [[$term getNet] getName] in $clock_nets} continue
    set box [$term getBBox]
    if {[$box yMin] <= $tile_bottom + $micron && [$box xMax] > $pins_east} {
      set pins_east [$box xMax]
    }
  }
  set keepout [list [expr {$pins_east + round($channel_keepout * $micron)}] [$south_tile yMax] \
    [[$west_tile getBBox] xMax] [$north_tile yMin]]
  odb::dbBlockage_create $block {*}$keepout
  puts [format "Placement keeps out of the channel between the tile rows from x %.1f to %.1f um" \
    [microns [lindex $keepout 0]] [microns [lindex $keepout 2]]]
}

# BAND RESERVE
# The tree stage puts the feed registers' leaf buffers, pads and the SRAM taps in the feed bands.
# Placed at the level's density, the bands had no room left for them, and legalization after the
# tree moved 2,700 band cells by more than 50 um (trial p2, run r29). One row in band_reserve_pitch
# of each band, from the channel map's west edge to the east tile's east edge, is kept free until
# the tree stage, which removes the keep-outs.
if {[info exists band_reserve_pitch]} {
  set band_rows 0
  foreach row {north south} {
    set pattern [dict get $sram_rows $row west]
    set map [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern] 0]
    set map [[$block findInst $map] getBBox]
    set west [expr {[$map xMin] - round($sram_halo * $micron)}]
    set east [expr {round($east_right * $micron)}]
    if {$row eq "north"} {
      set bottom [expr {[$north_tile yMax] + round($tile_halo * $micron)}]
      set top [expr {[$map yMin] - round(($sram_halo + $sram_lift) * $micron)}]
    } else {
      set bottom [expr {[$map yMax] + round(($sram_halo + $sram_lift) * $micron)}]
      set top [expr {[$south_tile yMin] - round($tile_halo * $micron)}]
    }
    set levels {}
    foreach site_row [$block getRows] {
      set box [$site_row getBBox]
      if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
        lappend levels [list [$box yMin] [$box yMax]]
      }
    }
    set index 0
    foreach level [lsort -unique -integer -index 0 $levels] {
      if {[incr index] % $band_reserve_pitch} continue
      odb::dbBlockage_create $block $west [lindex $level 0] $east [lindex $level 1]
      incr band_rows
    }
  }
  puts "Placement keeps out of $band_rows rows in the feed bands until the tree stage"
}

# STRIP RESERVE
# The north half of the west strip holds the U expander's logic beside its map at about 0.83 of its
# area. After the tree's design-rule repair, legalization there found no site for 38 cells with the
# registers and clock cells held, and for 9 with them free (trial x1, run r31, and run r32). One row
# in three kept free until the tree stage passed the stage, but pushed the U expander south and the
# V expander's hit queue out along the south feed band (trial x3), so the reserve is one row in
# strip_reserve_pitch.
if {[info exists strip_reserve_pitch]} {
  set strip_rows 0
  set strip_east [expr {[$north_tile xMin] - round($tile_halo * $micron)}]
  set strip_south [expr {([$north_tile yMin] + [$north_tile yMax]) / 2}]
  set index 0
  foreach site_row [lsort -integer -index 1 [lmap row [$block getRows] {list $row [[$row getBBox] yMin]}]] {
    set box [[lindex $site_row 0] getBBox]
    if {[$box xMin] >= $strip_east || [$box yMin] < $strip_south} continue
    if {[incr index] % $strip_reserve_pitch} continue
    odb::dbBlockage_create $block [$box xMin] [$box yMin] $strip_east [$box yMax]
    incr strip_rows
  }
  puts "Placement keeps out of $strip_rows rows in the west strip until the tree stage"
}

# SHARED LOGIC
# Flat synthesis shares equal logic between units: on 689818a the clear of slot s's counts was one
# gate for both expanders and the collection writer, and 1,378 logic cells loaded more than one
# unit (run r34). With split_shared_logic each such cell is cloned for every further unit that it
# loads (flow/units.tcl), in passes, so that the units' own logic no longer ties them together.
if {[info exists split_shared_logic] && $split_shared_logic} {
  set group_of [dict create]
  dict for {name members} $fences {
    foreach member $members {
      dict set group_of $member $name
    }
  }
  set clones 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set added [split_shared_logic $block units $group_of]
    incr clones $added
    if {!$added} break
  }
  puts "Shared logic: $clones cells cloned for the units that they load"
}

# The fences and their members, for the region reports of later stages.
set file [open $out/fences.txt w]
dict for {name boxes} $fence_boxes {
  puts $file [list $name [dict get $fences $name] [lmap box $boxes {lmap value $box {expr {$value / double($micron)}}}]]
}
close $file

# SEEDING
global_placement -density $place_density -overflow $place_overflow

# A cell outside its fence goes to the mean place of its neighbours inside it, in passes, so that
# a unit that the first placement put across the die comes back in its own order. Scattering such
# a unit at random over the fence left one hit queue entry's registers 330 um apart, and the
# vertical wires between them overflowed the west strip.
expr {srand(1)}
set jitter [expr {round(10 * $micron)}]
dict for {name boxes} $fence_boxes {
  set members [dict get $fences $name]
  set count 0
  set outside {}
  dict for {inst unit} $units {
    if {$unit ni $members || [$inst getPlacementStatus] eq "FIRM"} continue
    incr count
    if {![inside {*}[centre $inst] $boxes]} {
      lappend outside $inst
    }
  }

  set moved 0
  for {set pass 0} {$pass < 20 && [llength $outside]} {incr pass} {
    set waiting {}
    foreach inst $outside {
      set sum_x 0
      set sum_y 0
      set neighbours 0
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
          lassign [centre $neighbour] x y
          if {![inside $x $y $boxes]} continue
          incr sum_x $x
          incr sum_y $y
          incr neighbours
        }
      }
      if {!$neighbours} {
        lappend waiting $inst
        continue
      }
      set x [expr {$sum_x / $neighbours + round((rand() - 0.5) * $jitter)}]
      set y [expr {$sum_y / $neighbours + round((rand() - 0.5) * $jitter)}]
      $inst setLocation {*}[nearest_inside $x $y $boxes]
      incr moved
    }
    if {[llength $waiting] == [llength $outside]} break
    set outside $waiting
  }

  # cells with no neighbour in the fence
  set total 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set total [expr {$total + double($x1 - $x0) * ($y1 - $y0)}]
  }
  foreach inst $outside {
    if {[inside {*}[centre $inst] $boxes]} continue
    set pick [expr {rand() * $total}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set pick [expr {$pick - double($x1 - $x0) * ($y1 - $y0)}]
      if {$pick <= 0} break
    }
    $inst setLocation [expr {$x0 + int(rand() * ($x1 - $x0))}] [expr {$y0 + int(rand() * ($y1 - $y0))}]
  }
  puts "Fence $name: seeded $moved of $count cells of [join $members {, }] beside their neighbours, [llength $outside] at random"
}

# PLACEMENT
# The routability mode reads the layers' adjustments; the placer keeps the view it placed with
# before the router's Metal3 adjustment was lowered (place_layer_adjustments).
set_routing_resources
if {[info exists place_layer_adjustments]} {
  foreach {layer adjustment} $place_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
if {[info exists place_bottom_layer]} {
  set_routing_layers -signal $place_bottom_layer-$route_ceiling
}
global_placement -density $place_density -overflow $place_overflow -skip_initial_place {*}$place_options
foreach inst $held_headers {
  $inst setPlacementStatus PLACED
}
