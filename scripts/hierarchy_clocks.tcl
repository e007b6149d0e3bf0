# ARRIVALS
# Each register's clock arrival is midway between early and late, as the port budgets count it.
# Clock gates are no sinks. SRAM clock pins are kept apart from the registers.
set arrival [dict create]
set group [dict create]
dict for {clock pins} [::clock_arrival::latencies {}] {
  if {$clock ne "clk"} continue
  dict for {pin corners} $pins {
    if {[dict size $corners] != 1} {
      error "[get_full_name $pin] has arrivals at [dict size $corners] corners"
    }
    set instance [get_full_name [$pin instance]]
    set where top
    regexp {^(u_tile\d+)/} $instance -> where
    if {[[[$pin instance] cell] name] in $sram_masters} {
      set where sram
    }
    dict set arrival $instance [sta::time_sta_ui [lindex [dict values $corners] 0]]
    dict lappend group $where $instance
  }
}
foreach where [concat top $tile_instances sram] {
  if {![dict exists $group $where]} {
    error "clk reaches no register in $where"
  }
}
set file [open $out/arrivals.txt w]
dict for {instance time} $arrival {
  puts $file [format "%.3f %s" $time $instance]
}
close $file

# CLOCK TREE PRESENCE
# A register on the net of a clock port or of a tile's clock pin means that no tree was built
# there, and its arrival would be a single wire's delay.
set roots [concat [get_full_name [get_ports clk]] [lmap instance $tile_instances {string cat $instance/clk}]]
foreach root $roots {
  set untreed 0
  set pins [[sta::find_pin $root] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [dict exists $arrival [get_full_name [$pin instance]]]} {
      incr untreed
    }
  }
  $pins finish
  if {$untreed} {
    error "no clock tree below $root, which drives $untreed register clock pins"
  }
}

# LATENCY BY LEVEL
proc summary {name times} {
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  figure ${name}_registers [llength $times]
  figure ${name}_latency_min [format %.3f [lindex $times 0]]
  figure ${name}_latency_mean [format %.3f $mean]
  figure ${name}_latency_max [format %.3f [lindex $times end]]
  return $mean
}

set registers {}
foreach where [concat top $tile_instances] {
  set times [lmap instance [dict get $group $where] {dict get $arrival $instance}]
  set mean($where) [summary $where $times]
  lappend registers {*}$times
}
foreach instance $tile_instances {
  figure ${instance}_offset [format %.3f [expr {$mean($instance) - $mean(top)}]]
}
set block_mean [summary block $registers]
set spread [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
figure block_skew [format %.3f $spread]

set sram_offset 0.0
set srams [dict create]
foreach instance [lsort [dict get $group sram]] {
  set time [dict get $arrival $instance]
  figure sram_latency_[regsub -all {\W} [lindex [split $instance .] 0] _] [format %.3f $time]
  set sram_offset [expr {max($sram_offset, abs($time - $block_mean))}]
  dict set srams $instance 1
}
figure sram_offset_max [format %.3f $sram_offset]

# SKEW ACROSS TILE BOUNDARIES
# Pairs are the launching and capturing ends of the worst setup and the worst hold path into every
# endpoint that a crossing path reaches. Ports and clock gates are no pair. Skew is the capture's
# arrival less the launch's.
set pairs [dict create]
foreach delay {max min} {
  foreach entry [crossing_paths $delay] {
    lassign $entry end start finish
    set from [join [lrange [split $start /] 0 end-1] /]
    set to [join [lrange [split $finish /] 0 end-1] /]
    if {[dict exists $arrival $from] && [dict exists $arrival $to]} {
      dict set pairs [list $from $to] [expr {[dict get $arrival $to] - [dict get $arrival $from]}]
    }
  }
}
if {![dict size $pairs]} {
  error "no register pair is found across a tile boundary"
}
set worst(register) 0.0
set worst(sram) 0.0
set ranked {}
dict for {pair skew} $pairs {
  lassign $pair from to
  set kind [expr {[dict exists $srams $from] || [dict exists $srams $to] ? "sram" : "register"}]
  set worst($kind) [expr {max($worst($kind), abs($skew))}]
  lappend ranked [list [expr {abs($skew)}] $skew $kind $from $to]
}
figure crossing_pairs [dict size $pairs]
figure crossing_skew_max [format %.3f $worst(register)]
figure crossing_sram_skew_max [format %.3f $worst(sram)]

set file [open $out/clocks.rpt w]
puts $file "Clock arrival at corner $corner, ns\n"
foreach where [concat top $tile_instances] {
  set times [lsort -real [lmap instance [dict get $group $where] {dict get $arrival $instance}]]
  puts $file [format "%-8s %6d registers  min %.3f  mean %.3f  max %.3f" $where [llength $times] \
    [lindex $times 0] $mean($where) [lindex $times end]]
}
puts $file ""
foreach instance [lsort [dict get $group sram]] {
  puts $file [format "%-24s %.3f" $instance [dict get $arrival $instance]]
}
puts $file "\nCrossing pairs by skew (capture less launch), largest first\n"
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  lassign $entry size skew kind from to
  puts $file [format "%7.3f  %-8s  %-60s  %s" $skew $kind $from $to]
}
close $file
