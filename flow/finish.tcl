source [file join [file dirname [info script]] lib stage.tcl]
source [file join [file dirname [info script]] lib clock.tcl]
source [file join [file dirname [info script]] lib hold.tcl]

open_stage 12_eco 1 [stage_file 12_eco spef]

# FILL
filler_placement $fill_cells
global_connect
check_placement

# NAMES
# A net that shares its name with a cell, as the clock stage's macro clock buffers and their nets do, cannot be read
# back from Verilog, so the net takes a suffix.
set renamed 0
foreach net [[block] getNets] {
  set name [$net getName]
  if {[[block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "renamed $renamed nets that shared a cell's name"

# HOLD BUFFERS IN THE FINISHED BLOCK
# Every hold buffer that the stages left, by endpoint group and by cause, counted as at each stage.
set known {}
foreach inst [[block] getInsts] {
  if {![string match $hold_buffer_pattern [$inst getName]]} {
    dict set known [$inst getName] 1
  }
}
set hold [write_hold_report [file join $flow_dir reports 13_finish_hold.txt] $known $hold_buffer_pattern]

# FINAL TIMING
# Extraction drops the router's patches, so the database is written first.
write_stage 13_finish
write_verilog -remove_cells $fill_cells [stage_file 13_finish v]
extract_parasitics -ext_model_file $rcx_rules
write_spef [stage_file 13_finish spef]
read_extraction [stage_file 13_finish spef]
report_stage 13_finish
foreach corner [dict keys $corner_libs] {
  report_checks -path_delay max -corner $corner -digits 1 > [file join $flow_dir reports 13_finish_setup_$corner.txt]
  report_checks -path_delay min -corner $corner -digits 1 > [file join $flow_dir reports 13_finish_hold_$corner.txt]
}
