source flow/common.tcl
open_stage global
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  global block
  set term [$inst findITerm $pin]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_[string tolower $pin]]
    $term connect $net
  }
  return $net
}

# TIE CELLS
# Synthesis left one tie cell for each constant, which placement ignores. Now that the loads are
# placed, they get a tie cell for every eight of them in a 60 um bin, at the middle of its loads.
set bin [expr {60 * $micron}]
set ties 0
foreach tie [list $tie_high $tie_low] {
  lassign $tie cell pin
  set master [[ord::get_db] findMaster $cell]
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    set net [[$inst findITerm $pin] getNet]
    set groups [dict create]
    foreach term [$net getITerms] {
      if {[$term getInst] eq $inst} continue
      lassign [centre [$term getInst]] x y
      dict lappend groups "[expr {$x / $bin}],[expr {$y / $bin}]" $term
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      dict lappend groups "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $port
    }
    dict for {key loads} $groups {
      for {set first 0} {$first < [llength $loads]} {incr first 8} {
        set group [lrange $loads $first [expr {$first + 7}]]
        set name tie_${cell}_[incr ties]
        set driver [odb::dbInst_create $block $master $name]
        # A net named like its driver makes the written netlist illegal Verilog.
        set split [odb::dbNet_create $block ${name}_net]
        [$driver findITerm $pin] connect $split
        set sum_x 0
        set sum_y 0
        foreach load $group {
          $load disconnect
          $load connect $split
          set box [$load getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        $driver setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $driver setPlacementStatus PLACED
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "Placed $ties tie cells"

# CHAINS
# Flops are ordered along a serpentine through bands of ten rows, then cut into chains of equal length.
set band [expr {10 * $row_height * $micron}]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [dict values $scan_twins]} continue
  lassign [centre $inst] x y
  set row [expr {$y / int($band)}]
  lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set order [lmap flop $flops {lindex $flop 2}]
if {[info exists scan_lockup_latch]} {
  source flow/scan_trees.tcl
}

set count [expr {[llength $scan_chains] / 2}]
set length [expr {int(ceil([llength $order] / double($count)))}]
set report [open $out/scan_chains.rpt w]
for {set chain 0} {$chain < $count} {incr chain} {
  set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  # A chain never ends on the first stage of a synchronizer, whose output may be metastable. With
  # chains taken tree by tree, it ends on its first flop's tree as well, so that the scan output
  # takes no register of another clock.
  set last [expr {[llength $members] - 1}]
  while {[string match $synchronizer_first_stages [[lindex $members $last] getName]] ||
         ([info exists scan_lockup_latch] && [clock_root [lindex $members $last]] ne [clock_root [lindex $members 0]])} {
    incr last -1
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

  lassign [lrange $scan_chains [expr {2 * $chain}] [expr {2 * $chain + 1}]] scan_in scan_out
  set previous [[$block findBTerm $scan_in] getNet]
  foreach flop $members {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop Q]
  }

  # The scan output was tied low in the netlist.
  set port [$block findBTerm $scan_out]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
  }

  puts $report [format "%-12s %-12s %6d %s" $scan_in $scan_out [llength $members] [[lindex $members end] getName]]
}
close $report
if {[info exists scan_lockup_latch]} {
  insert_lockup_latches
}
check_constraints

save_stage stitched
