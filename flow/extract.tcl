# EXTRACTION
# extract_parasitics fills the database's parasitic network but does not annotate the timer, so
# the result is written as SPEF and read back before any timing is reported or any view written.
# A scale other than 1 raises the extracted capacitance by that factor first (the kit's maximum RC,
# wire_capacitance_scale), for repair at the conditions that sign-off times setup with.
proc annotate_extracted {path {scale 1.0}} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  if {$scale != 1.0} {
    adjust_rc -cc_factor $scale -gndc_factor $scale
  }
  write_spef $path
  read_spef $path
}
