# CLOCK TREES
# A flop's tree is the source that its clock pin reaches through buffers and clock gates: a clock
# port, or the first other cell (the test clock mux).
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set clock_roots [dict create]
proc clock_root {inst} {
  global clock_gate_masters clock_roots
  set term [$inst findITerm CLK]
  set first [[$term getNet] getName]
  if {[dict exists $clock_roots $first]} {
    return [dict get $clock_roots $first]
  }
  while {1} {
    set net [$term getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      set root [expr {[llength $ports] ? [[lindex $ports 0] getName] : [$net getName]}]
      break
    }
    if {[[$driver getMaster] getName] in $clock_gate_masters} {
      set term [$driver findITerm CLK]
      continue
    }
    set inputs [lmap candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {set candidate} else continue
    }]
    if {[llength $inputs] != 1} {
      set root [$driver getName]
      break
    }
    set term [lindex $inputs 0]
  }
  dict set clock_roots $first $root
  return $root
}

# CHAIN ORDER
# The serpentine is taken one tree at a time, the largest first, so only the last chain passes to
# another tree. Gated and free flops of a tree stay mixed: kept apart on the placement of run r14,
# they took 250 fewer hold buffers but 27 mm more chain in the crowded west.
set trees [dict create]
foreach inst $order {
  dict lappend trees [clock_root $inst] $inst
}
set roots [lmap root [lsort [dict keys $trees]] {list [llength [dict get $trees $root]] $root}]
set order {}
foreach entry [lsort -integer -decreasing -index 0 $roots] {
  lassign $entry size root
  lappend order {*}[dict get $trees $root]
  puts "Scan flops on $root: $size"
}

# LOCKUP LATCHES
# Where a chain passes from one tree to another, a latch that opens while the launching flop's clock
# is low holds the bit for half a shift cycle, so the two trees may lie that far apart. It takes the
# launching flop's clock net, and its reset is tied off.
proc insert_lockup_latches {} {
  global block scan_lockup_latch tie_high
  set db [ord::get_db]
  set latch_master [$db findMaster $scan_lockup_latch]
  lassign $tie_high tie_cell tie_pin
  set tie_master [$db findMaster $tie_cell]

  set crossings {}
  foreach inst [$block getInsts] {
    set input [$inst findITerm SCD]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set launch ""
    foreach term [[$input getNet] getITerms] {
      if {[$term isOutputSignal] && [[$term getMTerm] getName] eq "Q"} {
        set launch [$term getInst]
      }
    }
    if {$launch eq ""} continue
    if {[clock_root $launch] ne [clock_root $inst]} {
      lappend crossings [list $launch $inst]
    }
  }

  set count 0
  foreach crossing $crossings {
    lassign $crossing launch capture
    set name scan_lockup_[incr count]
    set latch [odb::dbInst_create $block $latch_master $name]
    set input [$capture findITerm SCD]
    set data [$input getNet]
    $input disconnect
    [$latch findITerm D] connect $data
    set held [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $held
    $input connect $held
    [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]

    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set high [odb::dbNet_create $block ${name}_high]
    [$tie findITerm $tie_pin] connect $high
    [$latch findITerm RESET_B] connect $high

    lassign [$launch getLocation] x y
    foreach cell [list $latch $tie] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    puts "Lockup latch $name from [$launch getName] to [$capture getName]"
  }
  puts "Inserted $count lockup latches"
}
