source flow/kit.tcl
source flow/plan.tcl
source flow/akaroa_xs.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# MEMBERS
# As at placement.
source flow/units.tcl
set units [unit_members $block]

proc cell_area {inst} {
  global micron
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($micron) / $micron}
}
proc counted {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![$master isFiller] && [$master getType] eq "CORE" && ![string match -nocase *tap* [$master getName]]}
}

# UNITS
set totals [dict create]
dict for {inst unit} $units {
  if {[counted $inst]} {
    if {![dict exists $totals $unit]} {
      dict set totals $unit 0.0
    }
    dict set totals $unit [expr {[dict get $totals $unit] + [cell_area $inst]}]
  }
}
set others 0.0
foreach inst [$block getInsts] {
  if {[counted $inst] && ![dict exists $units $inst]} {
    set others [expr {$others + [cell_area $inst]}]
  }
}
foreach unit [lsort [dict keys $totals]] {
  puts [format "unit %-22s %10.0f" $unit [dict get $totals $unit]]
}
puts [format "unit %-22s %10.0f" (top) $others]

# BINS
# Density of 50 um bins with at least a quarter of their area in rows.
set bin [expr {50 * $micron}]
array set cells {}
array set rows {}
proc spread {name x0 y0 x1 y1} {
  upvar #0 $name totals
  global bin
  for {set bx [expr {$x0 / $bin}]} {$bx * $bin < $x1} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by * $bin < $y1} {incr by} {
      set width [expr {min($x1, ($bx + 1) * $bin) - max($x0, $bx * $bin)}]
      set height [expr {min($y1, ($by + 1) * $bin) - max($y0, $by * $bin)}]
      if {![info exists totals($bx,$by)]} {
        set totals($bx,$by) 0.0
      }
      set totals($bx,$by) [expr {$totals($bx,$by) + double($width) * $height}]
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  spread rows [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
  if {![counted $inst]} continue
  set box [$inst getBBox]
  spread cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set counted_bins 0
set over 0
set worst 0.0
foreach key [array names rows] {
  if {$rows($key) < 0.25 * $bin * $bin} continue
  incr counted_bins
  set density [expr {[info exists cells($key)] ? $cells($key) / $rows($key) : 0.0}]
  if {$density > 0.85} {
    incr over
  }
  set worst [expr {max($worst, $density)}]
}
puts [format "bins %d, over 85%% %d, densest %.3f" $counted_bins $over $worst]

# REGIONS
set fence_file [file join [file dirname $::env(CHECK_DB)] fences.txt]
if {![file exists $fence_file]} {
  puts "FAIL no file $fence_file"
  exit 1
}
# Free area of a box: its rows, less what the macro keep-outs cover.
proc row_area {x0 y0 x1 y1} {
  global block micron
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set width [expr {min($x1, [$box xMax] / double($micron)) - max($x0, [$box xMin] / double($micron))}]
    set height [expr {min($y1, [$box yMax] / double($micron)) - max($y0, [$box yMin] / double($micron))}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + $width * $height}]
    }
  }
  return $area
}
set file [open $fence_file]
set regions [split [string trim [read $file]] \n]
close $file
puts [format "%-14s %-44s %10s %10s %10s %8s" region units unit_area cell_area row_area density]
foreach region $regions {
  lassign $region name members boxes
  set unit_area 0.0
  dict for {inst unit} $units {
    if {$unit in $members && [counted $inst]} {
      set unit_area [expr {$unit_area + [cell_area $inst]}]
    }
  }
  set inside 0.0
  set room 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set room [expr {$room + [row_area $x0 $y0 $x1 $y1]}]
  }
  foreach inst [$block getInsts] {
    if {![counted $inst]} continue
    lassign [$inst getLocation] x y
    set x [expr {$x / double($micron)}]
    set y [expr {$y / double($micron)}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set inside [expr {$inside + [cell_area $inst]}]
        break
      }
    }
  }
  puts [format "%-14s %-44s %10.0f %10.0f %10.0f %8.3f" $name [join $members ,] $unit_area $inside $room \
    [expr {$room > 0 ? $inside / $room : 0}]]
}

