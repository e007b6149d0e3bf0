source flow/common.tcl
source flow/back_end.tcl
open_stage placed
set_dont_use $dont_use

# SCAN ENABLE
# Placement left scan_en as one net. A second pass takes the fanout of the nets that the first one
# splits.
estimate_parasitics -placement
scan_enable_free {
  repair_design -slew_margin $slew_margin
  repair_design -slew_margin $slew_margin
}
detailed_placement

# CLOCK TREE
# The tree is built at the slow corner, the first one read. Leaf clusters stay within the Liberty
# fanout limit of 8, which binds clock nets as well. Clock gates count as macros to the tree builder,
# and left to itself it clusters them across the whole top level. SRAMs and hardened blocks are taken
# off the clock for the build and attached afterwards.
set tree_options [list -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -macro_clustering_size $clock_cluster_size \
  -macro_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -repair_clock_nets]
set sram_clocks [detach_sram_clocks]
set block_clocks [detach_block_clocks]
estimate_parasitics -placement
clock_tree_synthesis {*}$tree_options
set_propagated_clock [all_clocks]
attach_block_clocks $block_clocks
attach_sram_clocks $sram_clocks $clock_cluster_size
split_clock_fanout $clock_cluster_size
report_cts -out_file $out/cts_tree.rpt

# PROPAGATED CLOCKS
# The port budgets count from the mean arrival at the registers once the tree exists, so the
# constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
detailed_placement

# DESIGN RULES
estimate_parasitics -placement
scan_enable_free {
  repair_design -slew_margin $slew_margin
}
detailed_placement

# SETUP AND HOLD
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $cts_setup_margin
scan_enable_free {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage cts

# REPORTS
estimate_parasitics -placement
report_stage_timing cts
report_clock_tree cts
