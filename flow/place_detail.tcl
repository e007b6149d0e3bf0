source flow/common.tcl
open_stage repaired

# LEGALIZATION
# Repair puts buffers on the straight line of a net, which at the top may cross a tile or its
# channel's keep-out, so the cells that legalization moved far are repaired once more and legalized
# again. A level may let cells move further than the legalizer's default (legalize_displacement).
set legalize_options {}
if {[info exists legalize_displacement]} {
  set legalize_options [list -max_displacement $legalize_displacement]
}
detailed_placement {*}$legalize_options
set_dont_use $dont_use
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100
detailed_placement {*}$legalize_options
optimize_mirroring

# REPAIR AT GLOBAL ROUTE
# Global routes run longer than the placement estimates, so a level that asks for it repairs setup
# again with the parasitics of a fresh global route, a few rounds over and with a margin, because
# each repair moves the routes of the next.
if {[info exists route_repair]} {
  set_routing_resources
  for {set round 0} {$round < [dict get $route_repair rounds]} {incr round} {
    global_route -allow_congestion -congestion_iterations 20
    estimate_parasitics -global_routing
    report_worst_slack -max
    repair_design
    repair_timing -setup -repair_tns 100 -setup_margin [dict get $route_repair margin]
    detailed_placement {*}$legalize_options
  }
}
check_placement -verbose
save_stage placed

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 > $out/placed_setup.rpt
report_checks -path_delay max -group_path_count 20 -format end > $out/placed_endpoints.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -format full_clock_expanded -digits 3 > $out/placed_registers.rpt
foreach pattern $loop_registers {
  report_checks -path_delay max -from [get_pins $pattern/CLK] -to [get_pins $pattern/D] \
    -format full_clock_expanded -digits 3 > $out/placed_loop.rpt
  report_checks -path_delay max -to [get_pins $pattern/D] -format full_clock_expanded -digits 3 > $out/placed_loop_inputs.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/placed_drv.rpt
