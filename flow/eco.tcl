source [file join [file dirname [info script]] lib stage.tcl]

open_stage 11_route 1

# EXTRACTED TIMING
# A sign-off extraction can stand in for the flow's own (CORNER in its name is replaced). The routing stage's
# SPEF read back here gave other slacks than its own extraction, so it is not used.
if {[info exists ::env(FLOW_ECO_SPEF)]} {
  foreach corner [dict keys $corner_libs] {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(FLOW_ECO_SPEF)]
  }
} else {
  extract_parasitics -ext_model_file $rcx_rules
}
report_stage 12_eco_before

# LAST REPAIRS
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Wires of every net at a new, resized or moved cell are removed, so that the router draws them again.
set touched {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "rerouting [dict size $touched] nets"
global_route -end_incremental
set violations [file join $flow_dir reports 12_eco_drc.rpt]
detailed_route -output_drc $violations -verbose 0
check_wiring

# Extraction drops the router's patches, so the database is written first.
write_stage 12_eco
write_verilog [stage_file 12_eco v]
extract_parasitics -ext_model_file $rcx_rules
report_stage 12_eco [dict create router_violations [router_violations $violations] rerouted_nets [dict size $touched]]
