source flow/common.tcl

# NETLIST
read_physical_views
read_timing_views {slow}
read_verilog $out/synth.v
link_design $top_module
remove_buffers

# OUTLINE
# The tile's height is frozen, and its width follows from its placed area. The banks stand as far
# east over the tile as its feed pins allow, which leaves the west ends of the SRAM rows to the
# expanders.
set placed_area [dict get [estimate_placed_area] placed_area]
set core_width [snap [expr {$placed_area / $tile_utilization / $tile_core_height}] $site_width]
set die_width [expr {$core_width + 2 * $tile_margin_x}]

set file [open $out/outline.txt w]
puts $file "tile_core_height [format %.2f $tile_core_height]"
puts $file "bank_offset [format %.2f [bank_offset $die_width]]"
close $file
