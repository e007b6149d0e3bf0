# CLOCK BALANCE ON THE ROUTED DATABASE
# The tree is balanced at the tree stage on placement estimates, and the route moves its arrivals by
# region: on run r25 the top's registers spread over 0.744 ns at sign-off (limit 0.6) where the tree
# stage had estimated 0.36 ns, with a late tail in the bands that whole upper branches of the tree
# carry, and the tiles came 0.14 ns late against the top's registers. A late branch can't be made
# early without rerouting long clock wires, so the first ECO round, timing the route's own
# extraction, brings the early side up instead: every first-level element (a clock gate or the stage
# buffer over a free leaf) whose registers arrive earlier than the latest element less the spread
# goal gets pad buffers, shared along the tree as at the tree stage (pad_shared), so that few pads
# sit high in the tree. The tiles' branch and the SRAMs' clock taps then follow the new mean.
# Sourced by eco.tcl; uses the tree stage's procedures (clock_plan.tcl).

# The first-level elements of a clock, rebuilt from the database: each register's clock pin is
# followed up through the leaf buffers to the first stage buffer or clock gate. Returns a list of
# {clock input term, register clock terms}.
proc routed_elements {clock} {
  global clock_gate_cells
  set groups [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set term [term_of $pin]
    if {$term eq "NULL" || $term eq ""} continue
    set net [$term getNet]
    set head ""
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [driver_inst $net]
      if {$driver eq ""} break
      set master [[$driver getMaster] getName]
      if {$master in $clock_gate_cells} {
        set head [$driver findITerm CLK]
        break
      }
      if {![string match clkbuf_* [$driver getName]]} break
      if {[string match clkbuf_stage* [$driver getName]]} {
        set head [input_term $driver]
        break
      }
      set net [[input_term $driver] getNet]
    }
    if {$head eq ""} continue
    dict lappend groups [[$head getInst] getName]/[[$head getMTerm] getName] $term
  }
  set block [ord::get_db_block]
  set elements {}
  dict for {name terms} $groups {
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    lappend elements [list [$inst findITerm [string range $name [expr {$cut + 1}] end]] $terms]
  }
  return $elements
}

# Mean arrival at the slow corner over the tiles' registers: each tile clock pin's arrival and the
# mean insertion delay of its timing view.
proc tile_register_mean {clock} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $::sram_masters} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$term isInputSignal]} {
        lappend pins [pin_of $term]
      }
    }
  }
  if {![llength $pins]} {
    return ""
  }
  list [block_latency $pins $clock] $pins
}

# The input of the first buffer of the tiles' branch below the clock port, where pads for the
# branch go, and the pads already there.
proc tile_branch_head {tile_pin} {
  set net [[term_of $tile_pin] getNet]
  set head ""
  set pads {}
  while {1} {
    set driver [driver_inst $net]
    if {$driver eq ""} break
    if {![string match clk_blocks_* [$driver getName]] && ![string match clkbuf_pad* [$driver getName]]} break
    set head [input_term $driver]
    if {[string match clkbuf_pad* [$driver getName]]} {
      lappend pads $driver
    }
    set net [$head getNet]
  }
  list $head $pads
}

# Tiles' registers less the top's, at the slow corner.
proc tile_offset {clock tile_pins} {
  sta::worst_slack_cmd max
  expr {[block_latency $tile_pins $clock] - [level_latency $clock]}
}

# A pad buffer of the given cell in front of a clock input, beside it; returns the pad.
proc add_clock_pad {term cell} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [lrange [$term getAvgXY] 1 2] x y
  insert_buffer -buffer_cell $cell -load_pins [pin_of $term] \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name clkbuf_pad -net_name clknet_pad
  [$term getNet] setSigType CLOCK
  driver_inst [$term getNet]
}

# A pad buffer goes, its loads joined to its input net.
proc remove_clock_pad {pad} {
  set input [[input_term $pad] getNet]
  set output [[output_term $pad] getNet]
  foreach term [$output getITerms] {
    if {$term ne [output_term $pad]} {
      $term disconnect
      $term connect $input
    }
  }
  [input_term $pad] disconnect
  [output_term $pad] disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
}

# With no spread (an empty one), the elements are left as they are and only the tiles' branch and
# the SRAM taps are set.
proc clock_balance_routed {clock spread tolerance} {
  global clock_plan_pad_delay sram_masters
  sta::worst_slack_cmd max
  if {$spread ne ""} {
    set elements [routed_elements $clock]
    set means [element_arrivals $elements $clock]
    set sorted [lsort -real $means]
    set latest [lindex $sorted end]
    set target [expr {$latest - $spread}]
    puts [format "%s: %d elements from %.3f to %.3f ns, padded up to %.3f ns" $clock [llength $elements] \
      [lindex $sorted 0] $latest $target]
    set leads [lmap mean $means {expr {max(0.0, $target - $mean)}}]
    set padded [pad_shared $elements $leads $tolerance]
    sta::worst_slack_cmd max
    set after [lsort -real [element_arrivals $elements $clock]]
    puts [format "%s: %d places padded; elements now %.3f to %.3f ns" $clock $padded [lindex $after 0] [lindex $after end]]
  }
  set top_mean [level_latency $clock]
  puts [format "%s: registers' mean %.3f ns" $clock $top_mean]

  # The tiles' branch: pads taken away while the tiles are late, then the pad cell of the buffers
  # that brings them nearest the top's registers added while they are early. One pad buffer moves
  # them by 0.07 to 0.15 ns, more than the 0.05 ns allowed, so the cell is chosen by measuring each.
  set tiles [tile_register_mean $clock]
  if {$tiles ne ""} {
    lassign $tiles tile_mean tile_pins
    set offset [expr {$tile_mean - $top_mean}]
    puts [format "tiles' registers %+.3f ns from the top's" $offset]
    set aim [expr {$tolerance / 2}]
    while {$offset > $aim} {
      set pads [lindex [tile_branch_head [lindex $tile_pins 0]] 1]
      if {![llength $pads]} break
      remove_clock_pad [lindex $pads end]
      set offset [tile_offset $clock $tile_pins]
      puts [format "tiles' registers %+.3f ns from the top's after one pad less" $offset]
    }
    for {set step 0} {$step < 4 && $offset < -$aim} {incr step} {
      set best ""
      foreach cell {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
        set head [lindex [tile_branch_head [lindex $tile_pins 0]] 0]
        set pad [add_clock_pad $head $cell]
        set trial [tile_offset $clock $tile_pins]
        if {$best eq "" || abs($trial) < abs([lindex $best 1])} {
          set best [list $cell $trial]
        }
        remove_clock_pad $pad
      }
      if {abs([lindex $best 1]) >= abs($offset)} break
      add_clock_pad [lindex [tile_branch_head [lindex $tile_pins 0]] 0] [lindex $best 0]
      set offset [tile_offset $clock $tile_pins]
      puts [format "tiles' registers %+.3f ns from the top's after a pad of %s" $offset [lindex $best 0]]
    }
    set top_mean [level_latency $clock]
    set tile_mean [lindex [tile_register_mean $clock] 0]
  }

  # SRAM clock taps against the block's mean: the registers of both levels, each tile's counted as
  # the top's registers are (an estimate: the tiles hold about four times the top's registers).
  set block_mean [expr {$tiles eq "" ? $top_mean : 0.2 * $top_mean + 0.8 * $tile_mean}]
  set lead [lindex $::sram_clock_lead 1]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$term isInputSignal]} continue
      set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [[pin_of $term] vertices] 0] rise] $clock slow]]
      set early [expr {$block_mean - $arrival - $lead}]
      if {$early > $clock_plan_pad_delay / 2} {
        set tap [driver_inst $net]
        pad_term [input_term $tap] [expr {int(round($early / $clock_plan_pad_delay))}]
        puts [format "%s clocked %.3f ns ahead of the block's mean: padded" [$inst getName] [expr {$block_mean - $arrival}]]
      }
    }
  }
}
