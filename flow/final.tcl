source flow/common.tcl
source flow/back_end.tcl
source flow/extract.tcl
set ::clock_tree_built 1
open_stage final
set_propagated_clock [all_clocks]

# LAYOUT AND NETLISTS
# The DEF is streamed to GDS next to the database, so its view paths stay valid.
write_def $out/final.def
write_verilog -remove_cells [concat $filler_cells [lindex $antenna_diode 0]] $out/final.v
write_verilog -include_pwr_gnd $out/final_power.v

# PARASITICS
# One extraction at nominal RC, which the reports below time with. Sign-off extracts again for its
# corners.
annotate_extracted $out/final.spef
write_sdc -no_timestamp $out/final.sdc

# REPORTS
report_stage_timing final
report_clock_tree final
