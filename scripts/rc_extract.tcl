source [file join [file dirname [info script]] .. flow lib stage.tcl]

# LAYOUT
# OpenROAD cannot read the place-and-route tool's database, so the routed layout comes in as DEF.
set_thread_count $threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_RC_DEF)

# EXTRACTION
# As the sign-off extracts: OpenROAD's extractor, the platform's rules at their first (only) model, and the via
# resistances of the flow's layer RC in ohms a cut. The resistances move no capacitance.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(CHECK_RC_SPEF)
