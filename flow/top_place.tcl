# FENCES
# Each expander with its hit intake is kept beside its channel map: in the west strip from the
# channel to the core edge, the row end west of the map and the band under the map. The placer
# takes no fence beside macros, so a first placement finds every cell a place, the cells that it
# left outside their fence are moved to random places inside it, and the level's placement starts
# from there.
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

# MEMBERS
# Synthesis flattens the netlist, so only registers keep their unit's name, and a logic cell joins
# the unit that most of its neighbours belong to.
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+|g_[a-z_]+\[[0-9]+\])\.} [string map {\\ {}} $name] -> unit]} {
    return $unit
  }
  return ""
}

set units [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set unit [unit_of [$inst getName]]
  if {$unit ne ""} {
    dict set units $inst $unit
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  set joined [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $units $inst]} continue
    set votes [dict create]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
      foreach other [$net getITerms] {
        if {[dict exists $units [$other getInst]]} {
          dict incr votes [dict get $units [$other getInst]]
        }
      }
    }
    if {[dict size $votes]} {
      dict set joined $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
  }
  set units [dict merge $units $joined]
}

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
    set band_top [expr {[microns [$map yMin]] - $sram_halo}]
    set strip [list $core_left [expr {$channel_middle + $fence_gap / 2}] $strip_right $core_top]
    set row_end [list $strip_right $band_bottom $map_left $core_top]
  } else {
    set band_bottom [expr {[microns [$map yMax]] + $sram_halo}]
    set band_top [expr {[microns [$south_tile yMin]] - $tile_halo}]
    set strip [list $core_left $core_bottom $strip_right [expr {$channel_middle - $fence_gap / 2}]]
    set row_end [list $strip_right $core_bottom $map_left $band_top]
  }
  set expander_boxes [list $strip $row_end [list $map_left $band_bottom $map_right $band_top]]
  dict set fence_boxes $row [lmap box $expander_boxes {lmap value $box {expr {round($value * $micron)}}}]
}

# SEEDING
global_placement -density $place_density -overflow $place_overflow

expr {srand(1)}
dict for {name boxes} $fence_boxes {
  set members [dict get $fences $name]
  set total 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set total [expr {$total + double($x1 - $x0) * ($y1 - $y0)}]
  }
  set count 0
  set moved 0
  dict for {inst unit} $units {
    if {$unit ni $members} continue
    incr count
    if {[inside {*}[centre $inst] $boxes]} continue
    set pick [expr {rand() * $total}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set pick [expr {$pick - double($x1 - $x0) * ($y1 - $y0)}]
      if {$pick <= 0} break
    }
    $inst setLocation [expr {$x0 + int(rand() * ($x1 - $x0))}] [expr {$y0 + int(rand() * ($y1 - $y0))}]
    incr moved
  }
  puts "Fence $name: seeded $moved of $count cells of [join $members {, }]"
}

# PLACEMENT
set_routing_resources
global_placement -density $place_density -overflow $place_overflow -skip_initial_place {*}$place_options
