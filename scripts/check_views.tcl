source flow/kit.tcl
set views $::env(VIEWS)
set corner $::env(CORNER)
set side $::env(SIDE)
set top akaroa_xs

# DESIGN
# The block as its own sign-off times it (netlist, the tile's view, extracted parasitics), or its
# Liberty views alone in a wrapper with the same ports, the early view for hold.
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
if {$side eq "block"} {
  read_liberty $views/akaroa_tile_$corner.lib
  read_verilog $views/$top.v
  link_design $top
} else {
  read_liberty -max $views/${top}_$corner.lib
  read_liberty -min $views/${top}_${corner}_early.lib
  read_verilog $::env(WRAPPER)
  link_design ${top}_model
}

# CONSTRAINTS
# The plain functional constraints of the hand-off, with each port delay counted from its clock's
# source rather than from a register, and without drivers or derates, which the view leaves to the
# level above. Both sides read exactly the same lines.
set file [open $views/$top.func.sdc]
set lines {}
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(set_driving_cell|set_timing_derate|current_design)\M} $line]} continue
  regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  lappend lines $line
}
close $file
set file [open $::env(OUT).sdc w]
puts $file [join $lines \n]
close $file
read_sdc $::env(OUT).sdc

# The parasitics come after the constraints, because a load set after them is timed wrongly.
if {$side eq "block"} {
  read_spef $views/${top}_$corner.spef
}

# FIGURES
# Worst setup and hold slack through each port, in ns. A port through which no path is timed has
# no line, nor has one that reaches no pin, for which the timer gives its port delay as the slack.
set file [open $::env(OUT) w]
foreach port [get_ports *] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
  set name [get_full_name $port]
  if {![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} continue
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $port $property]
    if {$slack ne "" && abs($slack) < 1e6} {
      puts $file [format "%s %s %.4f" $name $check $slack]
    }
  }
}
puts $file end
close $file
