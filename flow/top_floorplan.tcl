source flow/common.tcl

# NETLIST
read_physical_views
read_timing_views
read_verilog $out/synth.v
link_design $top_module
read_constraints
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# ABC's buffers go, so that repair buffers for the placement it sees.
remove_buffers

# MACROS
proc microns {value} {
  global micron
  expr {$value / double($micron)}
}

set tiles [dict create]
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq $tile_master} {
    regexp $tile_index [$inst getName] -> index
    dict set tiles $index $inst
  } else {
    lappend srams $inst
  }
}
set tile_width [microns [[$db findMaster $tile_master] getWidth]]
set tile_height [microns [[$db findMaster $tile_master] getHeight]]
set sram_height [microns [[[lindex $srams 0] getMaster] getHeight]]

# OUTLINE
# The frozen core holds the macros with their halos, and the top's own cells take the area left.
set area [estimate_placed_area]
set top_area [dict get $area placed_area]
set sram_blocked 0.0
foreach inst $srams {
  set width [microns [[$inst getMaster] getWidth]]
  set sram_blocked [expr {$sram_blocked + ($width + 2 * $sram_halo) * ($sram_height + $sram_halo)}]
}
set tile_blocked [expr {[dict size $tiles] * ($tile_width + 2 * $tile_halo) * ($tile_height + 2 * $tile_halo)}]
lassign $top_core core_width core_height
set die_width [expr {$core_width + 2 * $top_margin_x}]
set die_height [expr {$core_height + 2 * $top_margin_y}]

set band [expr {($core_height - 2 * ($sram_height + $sram_halo) - 2 * $tile_height - $tile_channel) / 2}]
set west_strip [expr {$core_width - 2 * $tile_width - $tile_channel - $east_strip}]
if {$sram_lift > $top_margin_y - 2.0} {
  error "SRAM lift $sram_lift um leaves less than 2 um of the $top_margin_y um margin"
}
if {$band < 0.9 * $feed_band || $west_strip < $east_strip} {
  error "the tiles do not fit the outline: feed band $band um, west strip $west_strip um"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $top_margin_x $top_margin_y [expr {$top_margin_x + $core_width}] [expr {$top_margin_y + $core_height}]]
make_cell_tracks

# The placer keeps a macro inside the core; a shift moves it on from there into the margin.
proc place_block {inst x y orient {shift 0.0}} {
  global micron
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  if {$shift != 0.0} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] origin_x origin_y
    $inst setLocation $origin_x [expr {$origin_y + round($shift * $micron)}]
  }
  $inst setPlacementStatus FIRM
}

# TILES
# The south row is mirrored, so that the feed pins of every tile face its bank.
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set tile_left [snap [expr {$core_left + $west_strip}] $site_width]
# Positions stay on the routing grid, so the channels come out a little under their width.
set south_y [snap [expr {$core_bottom + $sram_height + $sram_halo + $band}] 0.42]
set north_y [expr {floor(($south_y + $tile_height + $tile_channel) / 0.42) * 0.42}]
set tile_right [expr {floor(($tile_left + $tile_width + $tile_channel) / $site_width) * $site_width}]
dict for {index inst} $tiles {
  set x [expr {$index / 2 ? $tile_right : $tile_left}]
  if {$index % 2 == 0} {
    place_block $inst $x $north_y R0
  } else {
    place_block $inst $x $south_y MX
  }
}

# SRAMS
# A bank is centred on the tile pins it feeds, which each tile placed midway under it, so that both
# copies of a pin are equally far from the SRAM. Its SRAMs stand one pitch apart in the order of
# their pin groups, the channel map west of them and the geometry half east of them. The north row
# keeps its pins on the south edge; the south row is mirrored so that its pins face north.
proc find_sram {pattern} {
  global srams
  set found [lsearch -all -inline -glob [lmap inst $srams {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    error "SRAM pattern $pattern matches [llength $found] macros"
  }
  lindex $srams [lsearch [lmap inst $srams {$inst getName}] [lindex $found 0]]
}

proc pin_group_x {inst group} {
  set sum 0.0
  set count 0
  foreach term [$inst getITerms] {
    if {[string match ${group}_data* [[$term getMTerm] getName]]} {
      set box [$term getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  microns [expr {$sum / $count}]
}

set row_macros [dict create]
dict for {row plan} $sram_rows {
  set y [expr {$row eq "north" ? $core_top - $sram_height : $core_bottom}]
  set lift [expr {$row eq "north" ? $sram_lift : -$sram_lift}]
  set orient [expr {$row eq "north" ? "R0" : "MX"}]
  set row_tiles [dict filter $tiles script {index inst} {expr {$index % 2 == ($row eq "north" ? 0 : 1)}}]
  set bank [dict get $plan bank]
  set pins {}
  foreach {group pattern} $bank {
    foreach tile [dict values $row_tiles] {
      lappend pins [pin_group_x $tile $group]
    }
  }
  set centre [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
  set count [expr {[llength $bank] / 2}]
  set ordered {}
  foreach {group pattern} $bank {
    set inst [find_sram $pattern]
    set width [microns [[$inst getMaster] getWidth]]
    set offset [expr {[llength $ordered] - ($count - 1) / 2.0}]
    set x [snap [expr {$centre + $offset * ($width + $sram_gap) - $width / 2}] $site_width]
    place_block $inst $x $y $orient $lift
    lappend ordered $inst
  }
  set west [microns [[[lindex $ordered 0] getBBox] xMin]]
  foreach pattern [lreverse [dict get $plan west]] {
    set inst [find_sram $pattern]
    set x [snap [expr {$west - $sram_gap - [microns [[$inst getMaster] getWidth]]}] $site_width]
    if {$x < $core_left + $sram_halo} {
      error "SRAM [$inst getName] falls west of the core"
    }
    place_block $inst $x $y $orient $lift
    set ordered [linsert $ordered 0 $inst]
    set west $x
  }
  set east [microns [[[lindex $ordered end] getBBox] xMax]]
  foreach pattern [dict get $plan east] {
    set inst [find_sram $pattern]
    set x [snap [expr {$east + $sram_gap}] $site_width]
    set east [expr {$x + [microns [[$inst getMaster] getWidth]]}]
    if {$east > [microns [$core xMax]] - $sram_halo} {
      error "SRAM [$inst getName] falls east of the core"
    }
    place_block $inst $x $y $orient $lift
    lappend ordered $inst
  }
  dict set row_macros $row $ordered
}

# KEEP-OUTS
# Rows are cut under every macro and its halo, which no cell may enter. An SRAM's keep-out reaches
# the lift further on its pin side.
foreach inst [concat $srams [dict values $tiles]] {
  set halo [expr {[$inst getMaster] eq [$db findMaster $tile_master] ? $tile_halo : $sram_halo}]
  set box [$inst getBBox]
  set keepout [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
    [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
  if {$inst in $srams} {
    set side [expr {[$inst getOrient] eq "R0" ? 1 : 3}]
    lset keepout $side [expr {[lindex $keepout $side] + ($side == 1 ? -$sram_lift : $sram_lift)}]
  }
  odb::dbBlockage_create $block {*}[lmap value $keepout {expr {round($value * $micron)}}]
}
cut_rows -halo_width_x $tile_halo -halo_width_y $tile_halo

# Global placement keeps out of the channels between tiles, which the tile pins' wires need; repair
# and legalization may still use them.
set boxes [lmap inst [dict values $tiles] {$inst getBBox}]
set left [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set right [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set west_right [[[dict get $tiles 0] getBBox] xMax]
set east_left [[[dict get $tiles 2] getBBox] xMin]
set south_top [[[dict get $tiles 1] getBBox] yMax]
set north_bottom [[[dict get $tiles 0] getBBox] yMin]
foreach channel [list [list $west_right $bottom $east_left $top] [list $left $south_top $right $north_bottom]] {
  set blockage [odb::dbBlockage_create $block {*}$channel]
  $blockage setSoft
}

# PINS
# Hits enter west between the SRAM rows, records leave east at the channel, and APB, clocks,
# resets, test and scan pins sit on the south edge where the SRAM row leaves room. The U and V hits
# enter beside their expanders' fences, the collection hits between the fences.
set inner_bottom [expr {$core_bottom + $sram_height + $sram_halo}]
set inner_top [expr {$core_top - $sram_height - $sram_halo}]
set channel_middle [expr {$south_y + $tile_height + $tile_channel / 2}]
set middle_bottom [expr {$channel_middle - $fence_gap / 2}]
set middle_top [expr {$channel_middle + $fence_gap / 2}]
lassign $west_pins north_hits middle_hits south_hits
foreach {pattern bottom top} [list $north_hits $middle_top $inner_top $middle_hits $middle_bottom $middle_top \
                                  $south_hits $inner_bottom $middle_bottom] {
  set_io_pin_constraint -region [format "left:%.2f-%.2f" $bottom $top] -pin_names [get_ports $pattern]
}
set_io_pin_constraint -region [edge_range right $channel_middle 300] -pin_names [get_ports $east_pins]

set south_row [dict get $row_macros south]
set row_edges [concat $core_left [concat {*}[lmap inst $south_row {
  list [expr {[microns [[$inst getBBox] xMin]] - $sram_halo}] [expr {[microns [[$inst getBBox] xMax]] + $sram_halo}]
}]] [microns [$core xMax]]]
foreach {place patterns} $south_pins {
  set after [expr {$place eq "west" ? 0 : $place eq "east" ? [llength $south_row] : $place}]
  lassign [lrange $row_edges [expr {2 * $after}] [expr {2 * $after + 1}]] left right
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $left $right] -pin_names [get_ports $patterns]
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -corner_avoidance 10

# REPORT
set free_area [expr {$core_width * $core_height - $sram_blocked - $tile_blocked}]
set report [open $out/floorplan.rpt w]
report_line $report cells [llength [$block getInsts]]
dict for {name value} $area {
  report_line $report $name [format %.0f $value]
}
report_line $report utilization_target $top_utilization
report_line $report sram_count [llength $srams]
report_line $report sram_area_with_halo [format %.0f $sram_blocked]
report_line $report tile_width [format %.2f $tile_width]
report_line $report tile_height [format %.2f $tile_height]
report_line $report tile_area_with_halo [format %.0f $tile_blocked]
report_line $report core_width [format %.2f $core_width]
report_line $report core_height [format %.2f $core_height]
report_line $report die_width [format %.2f $die_width]
report_line $report die_height [format %.2f $die_height]
report_line $report die_area [format %.0f [expr {$die_width * $die_height}]]
report_line $report aspect [format %.4f [expr {$die_width / $die_height}]]
report_line $report feed_band [format %.2f $band]
report_line $report west_strip [format %.2f $west_strip]
report_line $report east_strip [format %.2f $east_strip]
report_line $report channel $tile_channel
report_line $report free_area [format %.0f $free_area]
report_line $report utilization [format %.4f [expr {$top_area / $free_area}]]
close $report

save_stage floorplan
