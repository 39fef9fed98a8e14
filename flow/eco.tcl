source [file join [file dirname [info script]] lib stage.tcl]

open_stage 11_route 1

# EXTRACTED TIMING
# The routing stage's own extraction is read back for each corner, so that the repairs below see routed wires. A
# sign-off extraction can stand in for it (CORNER in FLOW_ECO_SPEF is replaced by the corner's name).
foreach corner [dict keys $corner_libs] {
  if {[info exists ::env(FLOW_ECO_SPEF)]} {
    read_spef -corner $corner [string map [list CORNER $corner] $::env(FLOW_ECO_SPEF)]
  } else {
    read_spef -corner $corner [stage_file 11_route spef]
  }
}
report_stage 12_eco_before

set violations [file join $flow_dir reports 12_eco_drc.rpt]
file delete $violations
set rerouted n/a

if {[file exists [file join tools hooks routed_repair.tcl]]} {
  # The router's own repair loop on extracted wires, with its options, stands in the tools folder. It writes the
  # router's violations to $violations and may set router_violation_count to those left after its own mending.
  hook routed_repair
} else {
  # LAST REPAIRS
  # Cells that stand now are locked while the new and resized ones are legalized, so that only those move and only
  # their nets are drawn again.
  set before {}
  foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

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
  set rerouted [dict size $touched]
  puts "rerouting $rerouted nets"
  global_route -end_incremental
  detailed_route -output_drc $violations -verbose 0
}
set wiring_faults [check_wiring]

# Extraction drops the router's patches, so the database is written first.
write_stage 12_eco
write_verilog [stage_file 12_eco v]
extract_parasitics -ext_model_file $rcx_rules
write_spef [stage_file 12_eco spef]
foreach corner [dict keys $corner_libs] {
  read_spef -corner $corner [stage_file 12_eco spef]
}
if {![info exists router_violation_count]} {
  set router_violation_count [router_violations $violations]
}
report_stage 12_eco [dict create router_violations $router_violation_count wiring_faults $wiring_faults \
  rerouted_nets $rerouted]
