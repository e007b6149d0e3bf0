source flow/kit.tcl
set views $::env(POWER_VIEWS)
set out $::env(POWER_OUT)
set tile_instances {u_tile0 u_tile1 u_tile2 u_tile3}

# DESIGN
# Both levels from the hand-off netlists and parasitics at the typical corner, which sign-off uses
# for power. Every copy of the tile links to the tile's netlist.
foreach lib [corner_libs typ] {
  read_liberty $lib
}
read_verilog $views/akaroa_tile.v
read_verilog $views/akaroa_xs.v
link_design akaroa_xs
read_sdc $views/akaroa_xs.func.sdc
read_spef $views/akaroa_xs_typ.spef
foreach instance $tile_instances {
  read_spef -path $instance $views/akaroa_tile_typ.spef
}
read_saif -scope akaroa_xs_tb/dut $::env(POWER_SAIF)

# FIGURES
# Power in mW. A level's own figure leaves out what its blocks take, and the SRAMs are the top's.
report_activity_annotation > $out/annotation.rpt
report_power > $out/power.rpt
report_power -instances [get_cells $tile_instances] > $out/tiles.rpt

proc mw {watts} {
  format %.2f [expr {$watts * 1e3}]
}

set file [open $out/annotation.rpt]
set text [read $file]
close $file
if {![regexp {saif\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> unannotated]} {
  error "no annotation counts in $out/annotation.rpt"
}

set file [open $out/power.txt w]
puts $file "annotated_pins [format %.1f [expr {100.0 * $annotated / ($annotated + $unannotated)}]]%"
set srams 0.0
foreach instance [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  set srams [expr {$srams + [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]}]
}
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
set tiles 0.0
foreach instance $tile_instances {
  set power [lindex [sta::instance_power [get_cells $instance] [sta::cmd_scene]] 3]
  puts $file "power_${instance}_mw [mw $power]"
  set tiles [expr {$tiles + $power}]
}
puts $file "power_tiles_mw [mw $tiles]"
puts $file "power_top_own_mw [mw [expr {$total - $tiles}]]"
puts $file "power_srams_mw [mw $srams]"
puts $file "power_total_mw [mw $total]"
close $file
