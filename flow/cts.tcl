source flow/common.tcl
source flow/back_end.tcl
open_stage placed
set_dont_use $dont_use

# A level can let legalization move cells further than the tool's default (240 um by 378 um).
set legalize_options {}
if {[info exists legalize_displacement]} {
  set legalize_options [list -max_displacement $legalize_displacement]
}

set held {}

# FENCES
# Fences serve global placement only. Kept, they leave the repair and clock buffers of a fenced
# unit no room beside it, and legalization fails.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}
# So do the placement keep-outs that cover no macro (top_place.tcl): the tree's buffers and the
# repair buffers may stand there.
set macro_boxes [lmap inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getBBox
}]
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set covers 0
  foreach macro $macro_boxes {
    if {[$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] && [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
      set covers 1
      break
    }
  }
  if {!$covers} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]
    odb::dbBlockage_destroy $blockage
    puts "Removed the placement keep-out $corners"
  }
}

# SCAN ENABLE
# Placement left scan_en as one net from its port, since buffer_ports skips an input under case
# analysis. The port gets its buffer here, and repair then builds the tree behind it.
set port [[ord::get_db_block] findBTerm $scan_enable_port]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$port getNet] getName]] \
  -location [list [expr {[[$port getBBox] xMin] / double($micron)}] [expr {[[$port getBBox] yMin] / double($micron)}]] \
  -buffer_name scan_enable_buffer
estimate_parasitics -placement
scan_enable_free {
  repair_design -slew_margin $slew_margin
}
detailed_placement {*}$legalize_options

# CLOCK TREE
# The tree is built at the slow corner, the first one read. Leaf clusters stay within the Liberty
# fanout limit of 8, which binds clock nets as well. Clock gates count as macros to the tree builder,
# and left to itself it clusters them across the whole top level. SRAMs and hardened blocks are taken
# off the clock for the build and attached afterwards. The tree's nets keep the default rule: with
# double spacing the global router gave up the rule one clock net at a time, with ten rounds of
# rerouting for each, to clear the tile's last overflows.
set tree_options [list -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_cluster_size \
  -macro_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -apply_ndr none \
  -repair_clock_nets]
set sram_clocks [detach_sram_clocks]
set block_clocks [detach_block_clocks]
estimate_parasitics -placement
if {[info exists clock_plan]} {
  source flow/clock_plan.tcl
  set elements [dict create]
  dict for {clock root} $clock_plan {
    dict set elements $clock [plan_clock_tree [[ord::get_db_block] findNet $root]]
  }
  legalize held
  set_propagated_clock [all_clocks]
  dict for {clock members} $elements {
    balance_elements $members $clock {*}$clock_plan_balance
  }
} else {
  clock_tree_synthesis {*}$tree_options
  set_propagated_clock [all_clocks]
  if {[info exists clock_gate_step]} {
    estimate_parasitics -placement
    balance_clock_gates $clock_gate_step
  }
}
foreach clock [all_clocks] {
  set means [gated_and_free_latency [get_full_name $clock]]
  if {$means ne {}} {
    puts [format "%s: gated registers %.3f ns, free registers %.3f ns at the slow corner" [get_full_name $clock] {*}$means]
  }
}
attach_block_clocks $block_clocks
if {[llength $sram_clocks]} {
  estimate_parasitics -placement
  attach_sram_clocks $sram_clocks {*}$sram_clock_lead {*}[expr {[info exists sram_clock_reach] ? $sram_clock_reach : {}}]
}
if {[info exists test_clock_mux]} {
  estimate_parasitics -placement
  attach_test_clock {*}$test_clock_mux
}
split_clock_fanout $clock_cluster_size
if {![info exists clock_plan]} {
  report_cts -out_file $out/cts_tree.rpt
}

# PROPAGATED CLOCKS
# The port budgets count from the mean arrival at the registers once the tree exists, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
legalize held
if {[info exists hold_clock_cells]} {
  set held [hold_clock_cells]
}

# DESIGN RULES
estimate_parasitics -placement
scan_enable_free {
  repair_design -slew_margin $slew_margin
}
legalize held

# SETUP AND HOLD
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $cts_setup_margin
if {[info exists buffer_chain_limit]} {
  remove_buffer_chains $buffer_chain_limit
  estimate_parasitics -placement
}
scan_enable_free {
  repair_timing -hold -hold_margin $hold_margin
}
legalize held
# Repair may have sized a held cell up.
if {[llength $held]} {
  release_clock_cells $held
  legalize held
}
optimize_mirroring
check_placement -verbose
save_stage cts

# REPORTS
estimate_parasitics -placement
report_stage_timing cts
report_clock_tree cts
