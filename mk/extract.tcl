source [file join [file dirname [info script]] .. flow settings.tcl]

set views_dir $::env(VIEWS_DIR)
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# PARASITICS
# The kit's rules hold a single model, so the slow and the fast corner get the same extraction.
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
