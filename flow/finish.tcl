source [file join [file dirname [info script]] lib stage.tcl]

open_stage 12_eco 1

# FILL
filler_placement $fill_cells
global_connect
check_placement

# FINAL TIMING
# Extraction drops the router's patches, so the database is written first.
write_stage 13_finish
write_verilog -remove_cells $fill_cells [stage_file 13_finish v]
extract_parasitics -ext_model_file $rcx_rules
report_stage 13_finish
foreach corner [dict keys $corner_libs] {
  report_checks -path_delay max -corner $corner -digits 1 > [file join $flow_dir reports 13_finish_setup_$corner.txt]
  report_checks -path_delay min -corner $corner -digits 1 > [file join $flow_dir reports 13_finish_hold_$corner.txt]
}
