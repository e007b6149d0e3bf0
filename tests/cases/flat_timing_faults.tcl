# Deliberate faults for the flat timing check: a buffer with no parasitics and a delay of 8 ns
# behind slice_start of tile 1, and a capture clock 3 ns late at the register behind cfg_tol of
# tile 2.
proc leaf_pins {pin} {
  set found {}
  set pins [[sta::find_pin $pin] connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf]} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

set loads [lsearch -all -inline -glob [lmap pin [leaf_pins u_tile1/slice_start] {get_full_name $pin}] u_tile1/*]
make_instance u_tile1/fault_buffer [get_lib_cells */sg13g2_buf_1]
make_net u_tile1/fault_net
foreach load $loads {
  disconnect_pin u_tile1/slice_start $load
  connect_pin u_tile1/fault_net $load
}
connect_pin u_tile1/slice_start u_tile1/fault_buffer/A
connect_pin u_tile1/fault_net u_tile1/fault_buffer/X
set_assigned_delay -cell -from [get_pins u_tile1/fault_buffer/A] -to [get_pins u_tile1/fault_buffer/X] 8.0

set end [lindex [find_timing_paths -through [get_pins u_tile2/cfg_tol] -path_delay min] 0]
set clock_pin [[$end target_clk_path] pin]
foreach pin [leaf_pins [get_full_name $clock_pin]] {
  if {[$pin is_driver]} {
    set_assigned_delay -net -from $pin -to $clock_pin 3.0
  }
}
