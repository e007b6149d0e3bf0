source flow/common.tcl
open_stage placed

# A global route of the placed cells estimates the overflow that detailed routing will meet. The
# routes are not kept.
set_routing_resources
global_route -allow_congestion -congestion_iterations 20 -verbose -congestion_report_file $out/congestion.rpt

# TIMING AT GLOBAL ROUTE
# A level that asks for it is timed with parasitics from this route.
if {[info exists route_timing]} {
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 > $out/routed_setup.rpt
  report_checks -path_delay max -group_path_count 20 -format end > $out/routed_endpoints.rpt
  foreach pattern $loop_registers {
    report_checks -path_delay max -from [get_pins $pattern/CLK] -to [get_pins $pattern/D] \
      -format full_clock_expanded -digits 3 > $out/routed_loop.rpt
  }
}
