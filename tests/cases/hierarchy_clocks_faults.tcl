# Deliberate fault for the clock check: the wire from the top's tree to the clock pin of tile 3
# takes 2 ns, so every register of that tile is clocked late.
set loads {}
set pins [[sta::find_pin u_tile3/clk] connected_pin_iterator]
while {[$pins has_next]} {
  set pin [$pins next]
  if {[$pin is_leaf] && [$pin is_driver]} {
    set driver $pin
  } elseif {[$pin is_leaf] && [string match u_tile3/* [get_full_name $pin]]} {
    lappend loads $pin
  }
}
$pins finish
set_assigned_delay -net -from $driver -to $loads 2.0
