# The kit's antenna diode and its pin.
set antenna_diode {sg13g2_antennanp A}

# The functional constraints hold scan_en low. Repair skips a constant net and leaves the shift
# paths (Q to SI) untimed, so design rules and hold are repaired with scan_en free, as the shift
# mode times it.
proc scan_enable_free {script} {
  global scan_enable_port
  unset_case_analysis [get_ports $scan_enable_port]
  uplevel 1 $script
  set_case_analysis 0 [get_ports $scan_enable_port]
}

# The tree builder leaves the root of a small gated tree driving every leaf buffer when the
# branches are shorter than the buffer distance. Such a driver's loads are shared out along the
# longer side of their spread among new buffers of its own type, which adds one level to that tree.
# New clock buffers and nets get plain names, which the tool numbers. Names built from hierarchical
# net names came out with an unmatched bracket, which broke the SPEF written at sign-off.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set driver [output_term $inst]
    set net [$driver getNet]
    set loads [lmap term [$net getITerms] {
      if {$term eq $driver} continue
      list $term {*}[lrange [$term getAvgXY] 1 2]
    }]
    if {[llength $loads] <= $limit} continue
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set groups [expr {int(ceil([llength $loads] / double($limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set first 0} {$first < [llength $sorted]} {incr first $size} {
      set group [lrange $sorted $first [expr {$first + $size - 1}]]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]) / $micron}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]) / $micron}]
      insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins [lmap load $group {pin_of [lindex $load 0]}] \
        -location [list $x $y] -buffer_name clkbuf_split -net_name clknet_split
      [[lindex $group 0 0] getNet] setSigType CLOCK
      incr split
    }
  }
  puts "Inserted $split buffers on clock nets over the fanout limit"
}

# The tree builder puts SRAMs on one tree with the hardened blocks, whose clock pins it drives early
# by the blocks' own insertion delay. The SRAM clock pins are therefore taken off the clock before the
# tree is built, and each is hung on the register tree afterwards, through a buffer of its own beside
# the leaf buffer nearest to it.
proc detach_sram_clocks {} {
  global sram_masters
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
      if {![sta::is_clock [get_pins [$inst getName]/[[$term getMTerm] getName]]]} continue
      lappend detached [list $term [$term getNet]]
      $term disconnect
    }
  }
  puts "Took [llength $detached] SRAM clock pins off the clock"
  return $detached
}

# CLOCK PINS HUNG BY ARRIVAL
# A clock pin can be hung on the tree where the arrival suits it: each pin gets a buffer of its own
# beside it, fed from the tree buffer (clkbuf_*, not behind a clock gate) whose arrival
# at the slow corner, with that buffer and an estimate of the wire between, comes closest to the
# pin's target, among those within the buffer distance (else the nearest). A tree buffer takes new
# loads only up to the fanout limit. Entries are {term target}, targets in ns; the terms are on no
# net, or are taken off theirs.
proc tree_sources {clock {exclude {^clkbuf_(gate|sram)}}} {
  global clock_cluster_size
  set sources {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [regexp $exclude [$inst getName]]} continue
    set output [output_term $inst]
    if {[behind_clock_gate [input_term $inst]]} continue
    set arrivals [::clock_arrival::at_vertex [lindex [[pin_of $output] vertices] 0] rise]
    if {![dict exists $arrivals $clock]} continue
    set room [expr {$clock_cluster_size - [llength [[$output getNet] getITerms]] + 1}]
    lappend sources [list $inst [sta::time_sta_ui [dict get $arrivals $clock slow]] $room]
  }
  return $sources
}

# A level may keep the pins off some tree buffers (clock_tap_exclude, a pattern of names) and put
# each pin's own buffer beside its tree buffer rather than at the pin (clock_tap_at_source), so that
# the wire to the pin hangs on the pin's own buffer and not on the tree.
proc attach_by_arrival {entries clock label {reach ""} {exclude {^clkbuf_(gate|sram)}}} {
  global clock_buffers clock_buffer_distance
  if {$reach eq ""} {
    set reach $clock_buffer_distance
  }
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set own_delay 0.15        ;# ns, the pin's own buffer at the slow corner
  set wire_delay 0.0005     ;# ns per um of wire from the tree buffer
  if {[info exists ::clock_tap_exclude]} {
    set exclude $::clock_tap_exclude
  }
  set sources [tree_sources $clock $exclude]
  if {![llength $sources]} {
    puts "$clock: no tree buffers to hang pins on"
    return
  }
  set chosen {}
  foreach entry $entries {
    lassign $entry term target
    lassign [lrange [$term getAvgXY] 1 2] x y
    # the best arrival within the buffer distance, else the nearest buffer with room
    set best ""
    set nearest ""
    for {set i 0} {$i < [llength $sources]} {incr i} {
      lassign [lindex $sources $i] inst arrival room
      if {$room <= 0} continue
      lassign [$inst getLocation] source_x source_y
      set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($micron)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $i
        set nearest_distance $distance
      }
      if {$distance > $reach} continue
      set error [expr {abs($arrival + $own_delay + $distance * $wire_delay - $target)}]
      if {$best eq "" || $error < $best_error} {
        set best $i
        set best_error $error
      }
    }
    if {$best eq ""} {
      set best $nearest
    }
    if {$best eq ""} {
      error "no tree buffer of $clock has room for [[$term getInst] getName]"
    }
    lassign [lindex $sources $best] inst arrival room
    lset sources $best 2 [expr {$room - 1}]
    puts [format "  %s: target %.3f ns, from %s (%.3f ns)" [[$term getInst] getName] $target [$inst getName] $arrival]
    lappend chosen [list $term $inst]
  }
  foreach pair $chosen {
    lassign $pair term inst
    if {[$term getNet] ne "NULL"} {
      $term disconnect
    }
    $term connect [[output_term $inst] getNet]
  }
  estimate_parasitics -placement
  foreach pair $chosen {
    lassign $pair term inst
    lassign [lrange [$term getAvgXY] 1 2] x y
    if {[info exists ::clock_tap_at_source] && $::clock_tap_at_source} {
      lassign [$inst getLocation] x y
    }
    insert_buffer -buffer_cell [lindex $clock_buffers end] -load_pins [pin_of $term] \
      -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
      -buffer_name clkbuf_$label -net_name clknet_$label
    [$term getNet] setSigType CLOCK
  }
  estimate_parasitics -placement
  if {[info exists ::clock_attach_rounds]} {
    retune_by_arrival $entries $clock $reach {*}$::clock_attach_rounds
  }
}

# The choice above counts an estimate of the wire and the pin's own buffer, which missed by up to
# 0.5 ns at the top's SRAMs (review G3). Once the pins hang, each pin's arrival is measured, in rounds:
# a late pin's own buffer moves to the latest tree buffer that still brings it in by its target, and
# an early pin gets pad buffers in front of its own, one for each pad delay that it is early.
proc retune_by_arrival {entries clock reach rounds tolerance} {
  global clock_plan_cells clock_plan_pad_delay
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set wire_delay 0.0005     ;# ns per um of wire from the tree buffer
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::worst_slack_cmd max
    set sources [tree_sources $clock [expr {[info exists ::clock_tap_exclude] ? $::clock_tap_exclude : {^clkbuf_(gate|sram|test)}}]]
    set moved 0
    set early {}
    set worst 0.0
    foreach entry $entries {
      lassign $entry term target
      set at [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [[pin_of $term] vertices] 0] rise] $clock slow]]
      set error [expr {$at - $target}]
      set worst [expr {max($worst, abs($error))}]
      set buffer [driver_inst [$term getNet]]
      set input [input_term $buffer]
      if {$error < -$tolerance} {
        lappend early [list $input [expr {max(1, round(-$error / $clock_plan_pad_delay))}]]
        puts [format "  %s: %.3f ns against %.3f ns, %d pads" [[$term getInst] getName] $at $target [lindex $early end 1]]
        continue
      }
      if {$error <= $tolerance} continue
      set wanted [expr {[sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [[pin_of $input] vertices] 0] rise] $clock slow]] - $error}]
      lassign [$buffer getLocation] x y
      set best ""
      for {set i 0} {$i < [llength $sources]} {incr i} {
        lassign [lindex $sources $i] inst arrival room
        if {$room <= 0} continue
        lassign [$inst getLocation] source_x source_y
        set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($micron)}]
        if {$distance > $reach} continue
        set predicted [expr {$arrival + $distance * $wire_delay}]
        if {$predicted > $wanted + $tolerance} continue
        if {$best eq "" || $predicted > $best_predicted} {
          set best $i
          set best_predicted $predicted
        }
      }
      if {$best eq ""} continue
      set inst [lindex $sources $best 0]
      set net [[output_term $inst] getNet]
      if {$net eq [$input getNet]} continue
      lset sources $best 2 [expr {[lindex $sources $best 2] - 1}]
      $input disconnect
      $input connect $net
      if {[info exists ::clock_tap_at_source] && $::clock_tap_at_source} {
        $buffer setLocation {*}[$inst getLocation]
      }
      incr moved
      puts [format "  %s: %.3f ns against %.3f ns, its buffer now on %s" [[$term getInst] getName] $at $target [$inst getName]]
    }
    # Pads go in after the moves and new parasitics, since insert_buffer trips over rewired nets.
    if {$moved} {
      estimate_parasitics -placement
    }
    foreach entry $early {
      lassign $entry input pads
      lassign [[$input getInst] getLocation] x y
      for {set i 0} {$i < $pads} {incr i} {
        insert_buffer -buffer_cell [dict get $clock_plan_cells pad] -load_pins [pin_of $input] \
          -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
          -buffer_name clkbuf_pad -net_name clknet_pad
        [$input getNet] setSigType CLOCK
        set input [input_term [driver_inst [$input getNet]]]
      }
    }
    set padded [llength $early]
    puts [format "%s round %d: worst pin %.3f ns off its target, %d buffers moved, %d padded" $clock $round $worst $moved $padded]
    if {!$moved && !$padded} break
    estimate_parasitics -placement
  }
}

# An SRAM is clocked a lead before the mean arrival at the registers: its inputs need 0.78 to 1.08 ns
# of hold at the slow corner and its read path binds, and the clock plan allows half a nanosecond
# across the level. Tree buffers near an SRAM are leaves, which come after the mean, so an SRAM may
# reach further for an earlier one (reach, in um).
proc attach_sram_clocks {detached clock lead {reach ""}} {
  set target [expr {[level_latency $clock] - $lead}]
  puts [format "SRAM clocks: registers' mean %.3f ns, target %.3f ns" [level_latency $clock] $target]
  attach_by_arrival [lmap entry $detached {list [lindex $entry 0] $target}] $clock sram $reach
}

# TEST CLOCK
# In shift mode the pclk registers take clk through the test clock mux and their own tree. The mux's
# test input is hung where clk arrives that tree's latency ahead of the clk registers' mean, so that
# chains through both domains shift without skew.
proc attach_test_clock {mux test_pin functional_pin clock functional_clock} {
  sta::worst_slack_cmd max
  set output [output_term [[ord::get_db_block] findInst $mux]]
  set at_output [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [[pin_of $output] vertices] 0] rise] $functional_clock slow]]
  set at_input [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [[get_pins $mux/$functional_pin] vertices] 0] rise] $functional_clock slow]]
  set tree [expr {[level_latency $functional_clock] - $at_input}]
  set target [expr {[level_latency $clock] - $tree}]
  puts [format "test clock: %s tree %.3f ns behind the mux, target %.3f ns" $functional_clock $tree $target]
  attach_by_arrival [list [list [term_of [get_pins $mux/$test_pin]] $target]] $clock test \
    [expr {[info exists ::test_clock_reach] ? $::test_clock_reach : ""}]
}

# CLOCK CELLS HELD
# After the tree is legalized, its cells and the registers stay in place while repair and hold
# buffers are legalized, so that only logic moves in a crowded area.
proc hold_clock_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set on_clock [$master isSequential]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {$on_clock} {
      $inst setPlacementStatus LOCKED
      lappend held [$inst getName]
    }
  }
  puts "Holding [llength $held] clock cells and registers in place"
  return $held
}

# LEGALIZATION WITH HELD CELLS
# A crowded area can leave the legalizer no site for a few cells: after the clock plan of trial x1
# (run r31) one register in the west strip beside the north-west tile, a different one at each
# attempt, and after the tree's design-rule repair 38 cells there with the clock cells and registers
# held. Rows kept free there until the tree stage pushed the V expander's hit queue out along the
# south feed band, 2.6 mm of it, and the global route then overflowed there (trial x3). So a failed
# legalization tries again from where it stopped, up to legalize_attempts times, and releases the
# held cells, whose names the variable in the caller holds, after the first failure.
set legalize_attempts 4
proc legalize {held_name} {
  upvar 1 $held_name held
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_placement {*}$::legalize_options} message]} {
      return
    }
    if {$attempt >= $::legalize_attempts} {
      error "legalization failed $attempt times: $message"
    }
    puts "Legalization attempt $attempt failed ($message) with [llength $held] cells held: releasing them and trying again"
    release_clock_cells $held
    set held {}
  }
}

proc release_clock_cells {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# CLOCK GATES
# The tree builder keeps the clock gates on a tree of their own and pads the register tree with delay
# buffers to its own estimate of the gated branches, which left the free registers 1.9 ns after the
# gated ones at the top (run r08). A level can take that padding out again and balance the two trees
# by their measured arrivals: the root of the earlier one gets a buffer at a time until the mean
# arrivals of the gated and the free registers at the slow corner lie within half a step. Built as
# one tree (-no_insertion_delay), the gates sat at the leaves and their registers came 0.5 to 0.6 ns
# after the free ones, and no buffer of the upper tree lay near enough to hang a gate earlier.
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}

# 1 if a clock pin's tree passes through a clock gate, through buffers and inverters only.
proc behind_clock_gate {term} {
  global clock_gate_cells
  while {1} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver [driver_inst $net]
    if {$driver eq ""} {
      return 0
    }
    if {[[$driver getMaster] getName] in $clock_gate_cells} {
      return 1
    }
    set inputs [lmap t [$driver getITerms] {if {[$t isInputSignal]} {set t} else continue}]
    if {[llength $inputs] != 1} {
      return 0
    }
    set term [lindex $inputs 0]
  }
}

# Mean arrival at the slow corner over the gated and over the free registers of a clock, in ns.
proc gated_and_free_latency {clock} {
  set sums {0.0 0 0.0 0}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set side [expr {[behind_clock_gate [sta::sta_to_db_pin $pin]] ? 0 : 2}]
    lset sums $side [expr {[lindex $sums $side] + [sta::time_sta_ui [dict get $corners slow]]}]
    lset sums [expr {$side + 1}] [expr {[lindex $sums [expr {$side + 1}]] + 1}]
  }
  lassign $sums gated_sum gated_count free_sum free_count
  if {!$gated_count || !$free_count} {
    return {}
  }
  list [expr {$gated_sum / $gated_count}] [expr {$free_sum / $free_count}]
}

# A buffer taken out of its net: its loads move to its input net.
proc bypass_buffer {inst} {
  set input [[input_term $inst] getNet]
  set output [[output_term $inst] getNet]
  foreach term [$output getITerms] {
    if {[$term getInst] eq $inst} continue
    $term disconnect
    $term connect $input
  }
  foreach term [$inst getITerms] {
    if {[$term getSigType] ni {POWER GROUND} && [$term getNet] ne "NULL"} {
      $term disconnect
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The register tree's root buffer (clkbuf_regs_0_*) hangs behind a chain of the tree builder's delay
# buffers (delaybuf_*) on the clock gates' tree, where the two part. The chain is taken out; the
# other loads of the net where the root then hangs lead to the clock gates. A pad goes in front of
# the register root, or in front of all the other loads together. The delay buffers inside the
# clock gates' tree stay: taken out as well, with each gate padded to the later quarter of the
# gates, the skew rose from 1.15 to 1.50 ns and hold repair from 1,956 to 2,186 buffers.
proc balance_clock_gates {step} {
  global clock_root_buffer
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_regs_0_* [$inst getName]]} continue
    sta::worst_slack_cmd max
    set clocks [dict keys [::clock_arrival::at_vertex [lindex [[pin_of [input_term $inst]] vertices] 0] rise]]
    if {[llength $clocks] != 1} {
      error "[$inst getName] is on [llength $clocks] clocks"
    }
    set clock [lindex $clocks 0]
    set removed 0
    while {1} {
      set driver [driver_inst [[input_term $inst] getNet]]
      if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
      if {[llength [[[output_term $driver] getNet] getITerms]] != 2} break
      bypass_buffer $driver
      incr removed
    }
    estimate_parasitics -placement
    puts "$clock: took $removed delay buffers out in front of [$inst getName]"
    set register_root [pin_of [input_term $inst]]
    set gate_roots [lmap term [[[input_term $inst] getNet] getITerms] {
      if {![$term isInputSignal] || [$term getInst] eq $inst} continue
      pin_of $term
    }]
    if {![llength $gate_roots] || [gated_and_free_latency $clock] eq {}} {
      puts "$clock: nothing to balance at [$inst getName]"
      continue
    }
    set point [lmap value [$inst getLocation] {expr {$value / double($micron)}}]
    for {set pad 0} {$pad <= 40} {incr pad} {
      lassign [gated_and_free_latency $clock] gated free
      set offset [expr {$gated - $free}]
      puts [format "%s: gated registers %.3f ns, free registers %.3f ns, offset %+.3f ns" $clock $gated $free $offset]
      if {abs($offset) <= $step / 2.0} break
      set loads [expr {$offset > 0 ? [list $register_root] : $gate_roots}]
      insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads -location $point \
        -buffer_name clkbuf_gate_pad -net_name clknet_gate_pad
      set buffer [driver_inst [[term_of [lindex $loads 0]] getNet]]
      [[output_term $buffer] getNet] setSigType CLOCK
      if {$offset > 0} {
        set register_root [pin_of [input_term $buffer]]
      } else {
        set gate_roots [list [pin_of [input_term $buffer]]]
      }
      estimate_parasitics -placement
    }
  }
}

# BUFFER CHAINS
# Setup repair can string dozens of buffers on one side path (up to 43 on the top) and then fail on
# it. Chains of repair buffers of a given length or more are taken out again.
proc remove_buffer_chains {min_length} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver [driver_inst [[input_term $inst] getNet]]
    if {$driver ne "" && [string match rebuffer* [$driver getName]]} continue
    set chain [list $inst]
    set current $inst
    while {1} {
      set next ""
      foreach term [[[output_term $current] getNet] getITerms] {
        if {[$term isInputSignal] && [string match rebuffer* [[$term getInst] getName]]} {
          set next [$term getInst]
          break
        }
      }
      if {$next eq ""} break
      lappend chain $next
      set current $next
    }
    if {[llength $chain] >= $min_length} {
      lappend chains $chain
    }
  }
  set names {}
  foreach chain $chains {
    lappend names {*}[lmap inst $chain {$inst getName}]
  }
  puts "Removing [llength $names] repair buffers in [llength $chains] chains of $min_length or more"
  if {[llength $names]} {
    remove_buffers {*}$names
  }
}

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return $term
    }
  }
}

# A hardened block's clock pin shares the tree builder's macro tree with the clock gates, which then
# get delay buffers by the hundred to match the block's insertion delay. The block clock pins are
# therefore taken off before the tree is built and get a branch of their own afterwards.
proc detach_block_clocks {} {
  global sram_masters
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $sram_masters} continue
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
      if {![sta::is_clock [pin_of $term]]} continue
      lappend detached [list $term [$term getNet]]
      $term disconnect
    }
  }
  puts "Took [llength $detached] block clock pins off the clock"
  return $detached
}

# The branch runs from the clock port to a hub at the middle of the block pins, and from there to a
# buffer beside each group of pins, with a repeater every buffer distance. The tree builder can't be
# run a second time in one session (CTS-0065), so the branch is built here. The earlier of the
# branch and the level's own tree is then padded at its root, buffer by buffer, until the blocks'
# registers and this level's own meet on average at the slow corner.
proc attach_block_clocks {detached} {
  global clock_root_buffer clock_cluster_diameter
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set roots [dict create]
  foreach entry $detached {
    lassign $entry term root
    dict lappend roots [$root getName] $term
  }
  dict for {name terms} $roots {
    set root [$block findNet $name]
    set level_loads {}
    foreach term [$root getITerms] {
      if {[$term getIoType] eq "INPUT"} {
        lappend level_loads [pin_of $term]
      }
    }
    set port [lindex [$root getBTerms] 0]
    set source [list [expr {[[$port getBBox] xMin] / double($micron)}] [expr {[[$port getBBox] yMin] / double($micron)}]]

    # groups of pins, the hub at their middle
    set groups {}
    foreach term $terms {
      set point [lmap value [lrange [$term getAvgXY] 1 2] {expr {$value / double($micron)}}]
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] centre members
        if {[distance $centre $point] <= $clock_cluster_diameter} {
          lappend members $term
          lset groups $i [list [middle [lmap member $members {term_point $member}]] $members]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $point [list $term]]
      }
    }
    set hub [middle [lmap group $groups {lindex $group 0}]]

    # branch
    set ::branch_count 0
    set net [buffer_chain $name $root $source $hub]
    set hub_net [add_clock_buffer $name $net $hub]
    foreach group $groups {
      lassign $group centre members
      set group_net [add_clock_buffer $name [buffer_chain $name $hub_net $hub $centre] $centre]
      foreach term $members {
        $term connect $group_net
      }
    }
    set branch_load [pin_of [input_term [$block findInst ${name}_blocks_1]]]
    detailed_placement {*}$::legalize_options
    estimate_parasitics -placement

    # padding
    set clock [clock_of_port [$port getName]]
    set block_pins [lmap term $terms {pin_of $term}]
    # A level may aim the blocks early or late of its registers (block_clock_target, in ns), where
    # the route is known to move them against the estimates.
    set target [expr {[info exists ::block_clock_target] ? $::block_clock_target : 0.0}]
    for {set step 1} {$step <= 40} {incr step} {
      set arrival [expr {[block_latency $block_pins $clock] - [level_latency $clock]}]
      puts [format "blocks on %s arrive %+.3f ns from the registers of this level, target %+.3f ns" $name $arrival $target]
      set offset [expr {$arrival - $target}]
      if {abs($offset) < 0.06} break
      set loads $branch_load
      if {$offset > 0} {
        set loads $level_loads
      }
      insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads -location $source \
        -buffer_name clkbuf_pad -net_name clknet_pad
      set pad [driver_inst [[term_of [lindex $loads 0]] getNet]]
      [[output_term $pad] getNet] setSigType CLOCK
      if {$offset > 0} {
        set level_loads [list [pin_of [input_term $pad]]]
      } else {
        set branch_load [pin_of [input_term $pad]]
      }
      estimate_parasitics -placement
    }
  }
}

# Repeaters from one point toward another, one every buffer distance; returns the last net.
proc buffer_chain {name net from to} {
  global clock_buffer_distance
  set count [expr {int([distance $from $to] / $clock_buffer_distance)}]
  lassign $from x0 y0
  lassign $to x1 y1
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {$i / double($count + 1)}]
    set net [add_clock_buffer $name $net [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]]
  }
  return $net
}

proc add_clock_buffer {name net point} {
  global clock_root_buffer
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set label ${name}_blocks_[incr ::branch_count]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] $label]
  set output [odb::dbNet_create $block $label]
  $output setSigType CLOCK
  [input_term $buffer] connect $net
  [output_term $buffer] connect $output
  $buffer setLocation [expr {round([lindex $point 0] * $micron)}] [expr {round([lindex $point 1] * $micron)}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc term_point {term} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [lrange [$term getAvgXY] 1 2] {expr {$value / double($micron)}}
}

proc middle {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Mean clock arrival at the slow corner over this level's registers, in ns.
proc level_latency {clock} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend times [dict get $corners slow]
  }
  sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Mean clock arrival at the slow corner over the blocks' registers: the arrival at each block's
# clock pin and the insertion delay that its slow view gives.
proc block_latency {pins clock} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock slow]
    set total [expr {$total + [sta::time_sta_ui $arrival] + [block_insertion $pin slow]}]
  }
  expr {$total / [llength $pins]}
}

# Insertion delay of a block's clock pin, the mean of the early and late clock tree paths (rise) of
# its view.
proc block_insertion {pin corner} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  foreach view [block_views] {
    if {[dict get $view name] eq $master} {
      set path [dict get $view $corner]
    }
  }
  set name [get_property $pin lib_pin_name]
  set inside 0
  set kind ""
  set times {}
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin_name]} {
      set inside [expr {$pin_name eq $name}]
    } elseif {$inside && [regexp {timing_type : (min|max)_clock_tree_path} $line -> kind]} {
    } elseif {$inside && $kind ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> time]} {
      lappend times $time
      set kind ""
    }
  }
  if {[llength $times] < 2} {
    error "the view $path gives no clock tree path for $name"
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

proc clock_of_port {port} {
  foreach clock [all_clocks] {
    if {$port in [get_full_name [get_property $clock sources]]} {
      return [get_full_name $clock]
    }
  }
  error "no clock is defined on $port"
}

proc term_of {pin} {
  sta::sta_to_db_pin $pin
}

proc driver_inst {net} {
  foreach term [$net getITerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      return [$term getInst]
    }
  }
}

proc pin_of {term} {
  get_pins [[$term getInst] getName]/[[$term getMTerm] getName]
}

proc input_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq "INPUT" && [$term getSigType] ni {POWER GROUND}} {
      return $term
    }
  }
}

# Slack and design rule figures of a stage, one line each, with its worst paths beside them.
proc report_stage_timing {stage} {
  global out
  set file [open $out/${stage}_timing.rpt w]
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    report_line $file "setup_wns_$corner" [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    report_line $file "setup_tns_$corner" [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    report_line $file "hold_wns_$corner" [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    report_line $file "hold_tns_$corner" [format %.3f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  scan_enable_free {
    set scene [sta::find_scene fast]
    report_line $file hold_wns_fast_scan_en_free [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  # The counts read the limit checkers, which the report sets up.
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_drv.rpt
  report_line $file max_slew_violations [sta::max_slew_violation_count]
  report_line $file max_capacitance_violations [sta::max_capacitance_violation_count]
  report_line $file max_fanout_violations [sta::max_fanout_violation_count]
  close $file
  puts [read_text $out/${stage}_timing.rpt]

  report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 3 > $out/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {fanout capacitance slew} \
    -digits 3 > $out/${stage}_hold.rpt
  report_checks -path_delay max -group_path_count 20 -format end > $out/${stage}_endpoints.rpt
  report_checks -path_delay min -group_path_count 20 -format end >> $out/${stage}_endpoints.rpt
}

# Latency and skew of the tree at each corner, from the mean of early and late arrival at every
# register clock pin, as the port budgets count them. Clock gates are no sinks and are left out.
proc report_clock_tree {stage} {
  global out
  set file [open $out/${stage}_clock.rpt w]
  set arrivals [dict create]
  set slew 0.0
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend arrivals $clock,$corner $time
      }
      set pin_slew [get_property $pin slew_max]
      set slew [expr {max($slew, $pin_slew)}]
    }
  }
  dict for {key times} $arrivals {
    lassign [split $key ,] clock corner
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    report_line $file "${clock}_sinks" [llength $times]
    foreach {name value} [list min [lindex $times 0] mean $mean max [lindex $times end]] {
      report_line $file "${clock}_latency_${name}_$corner" [format %.3f [sta::time_sta_ui $value]]
    }
    report_line $file "${clock}_skew_$corner" [format %.3f [sta::time_sta_ui [expr {[lindex $times end] - [lindex $times 0]}]]]
  }
  report_line $file clock_pin_slew_max [format %.3f $slew]

  # Macro clock pins, a hardened block's with the insertion delay of its view added
  global sram_masters
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
      if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
      set pin [pin_of $term]
      if {![sta::is_clock $pin]} continue
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {corner time} $corners {
          set latency [sta::time_sta_ui $time]
          if {[[$inst getMaster] getName] ni $sram_masters} {
            set latency [expr {$latency + [block_insertion $pin $corner]}]
          }
          report_line $file "[get_full_name $pin]_$corner" [format %.3f $latency]
        }
      }
    }
  }
  close $file
  puts [read_text $out/${stage}_clock.rpt]
  report_clock_skew -setup -digits 3 >> $out/${stage}_clock.rpt
  report_clock_skew -hold -digits 3 >> $out/${stage}_clock.rpt
  report_clock_latency -digits 3 >> $out/${stage}_clock.rpt
}

# Markers in the detailed router's report, one "violation type" line each.
proc drc_count {path} {
  regexp -all -line {^\s*violation type:} [read_text $path]
}

# Signal nets in the detailed router's report.
# The level's global route of every net, as the global routing stage runs it; the ECO's rounds give
# the changed nets their guides with it (eco.tcl). Returns the count of congested places left.
proc level_global_route {report args} {
  global route_resistance_aware route_congestion_iterations
  set resistance [expr {[info exists route_resistance_aware] && $route_resistance_aware ? "-resistance_aware" : ""}]
  set rounds [expr {[info exists route_congestion_iterations] ? $route_congestion_iterations : 10}]
  file delete -force $report
  global_route -congestion_iterations $rounds -critical_nets_percentage 10 -allow_congestion {*}$resistance \
    -congestion_report_file $report {*}$args
  expr {[file exists $report] ? [regexp -all -line {^violation type:} [read_text $report]] : 0}
}

proc violating_nets {path} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read_text $path]] {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        error "no net $name of $path in the database"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict values $nets
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
