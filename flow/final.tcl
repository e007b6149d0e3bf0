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
# One extraction at nominal RC for the database's own SPEF. Sign-off extracts again for its corners.
annotate_extracted $out/final.spef
write_sdc -no_timestamp $out/final.sdc

# REPORTS
# Timed with the last route's extraction at the kit's maximum RC, as sign-off times setup. Timed at
# nominal RC, the report read trial e1's worst path 0.31 ns better than sign-off (run r25).
read_spef $out/final_max.spef
report_stage_timing final
report_clock_tree final
