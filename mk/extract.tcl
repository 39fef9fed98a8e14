source [file join [file dirname [info script]] .. flow settings.tcl]

set views_dir $::env(VIEWS_DIR)
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# PARASITICS
# The kit's rules hold a single model, so the slow and the fast corner get the same extraction. The vias take the
# resistances of the flow's layer RC in ohms a cut, as in the sign-off's extraction: without them the views' outputs
# timed up to 26 ps better than the sign-off on r19 (make check-liberty).
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $rcx_rules
foreach corner $::env(VIEWS_CORNERS) {
  set spef_file [file join $views_dir pag_$corner.spef]
  file delete $spef_file
  write_spef $spef_file
  # The extractor only warns when the layout has no wires, and then writes nothing.
  if {![file exists $spef_file]} {
    error "no parasitics written to $spef_file"
  }
}
