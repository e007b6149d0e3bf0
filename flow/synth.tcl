yosys -import
source flow/kit.tcl
source flow/$::env(LEVEL).tcl
set out $::env(OUT)
set cell_lib [lindex [corner_libs slow] 0]
set dont_use_args [concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

# CELL VIEWS
read_liberty -lib -overwrite {*}[corner_libs slow]

# Hardened blocks below this level are black boxes with the ports of their own netlists.
foreach {name folder} $hardened_blocks {
  read_verilog -lib $folder/synth.v
}

# DESIGN
read_slang --top $top_module --ignore-assertions {*}$::env(RTL)
hierarchy -check -top $top_module
chformal -remove
delete t:\$print

# GENERIC SYNTHESIS
# A level may keep its state machines in the RTL's own encoding (synth_options -nofsm), so that the
# final netlist's state registers pair one to one with the RTL's.
if {![info exists synth_options]} {
  set synth_options {}
}
synth -top $top_module -flatten -noabc {*}$synth_options
opt -purge

# Cells named after the registers they hold, which the scan and floorplan scripts match.
yosys rename -wire -suffix _reg t:*DFF*

# MAPPING
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.006"
close $file
abc -liberty $cell_lib {*}$dont_use_args -constr $constraints \
  -D [expr {int($clock_period * 1000)}] -script flow/abc.script
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

# RESULTS
check -assert
tee -o $out/synth_stat.txt stat -liberty $cell_lib
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# AREA
# The outline is derived from the area after the scan swap, with a tie cell for every eight tied pins.
proc chip_area {} {
  global cell_lib
  regexp {Chip area for module '[^']*': ([0-9.]+)} [tee -q -s result.string stat -liberty $cell_lib] -> area
  return $area
}
set tie_loads 0
foreach {cell pin} [concat $tie_high $tie_low] {
  set connected [tee -q -s result.string select -count t:$cell %x:+\[$pin\] %x]
  regexp {([0-9]+) objects} $connected -> count
  incr tie_loads [expr {$count > 0 ? $count - 2 : 0}]
}
set cell_area [chip_area]
dict for {plain twin} $scan_twins {
  chtype -map $plain $twin
}
set file [open $out/synth_area.txt w]
puts $file "cell_area_um2 $cell_area"
puts $file "scan_area_um2 [chip_area]"
puts $file "tie_loads $tie_loads"
foreach master $sram_masters {
  regexp {([0-9]+) objects} [tee -q -s result.string select -count t:$master] -> count
  puts $file "sram $master $count"
}
close $file
