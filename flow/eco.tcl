source [file join [file dirname [info script]] lib stage.tcl]
source [file join [file dirname [info script]] lib clock.tcl]
source [file join [file dirname [info script]] lib hold.tcl]

# EXTRACTED TIMING
# The routing stage's own extraction is read for each corner, so that the repairs below see routed wires. A sign-off
# extraction can stand in for it (CORNER in FLOW_ECO_SPEF is replaced by the corner's name).
if {[info exists ::env(FLOW_ECO_SPEF)]} {
  open_stage 11_route 1 $::env(FLOW_ECO_SPEF)
} else {
  open_stage 11_route 1 [stage_file 11_route spef]
}
report_stage 12_eco_before

set violations [file join $flow_dir reports 12_eco_drc.rpt]
file delete $violations
set rerouted n/a

# PORT BUFFERS
# Repair can fold a port's buffer into logic: the tree stage of r11 rebuilt the buffer of sb_valid into an AND gate,
# and sign-off then found the port facing logic. The port buffers are kept from here on, and a port left without one
# gets a buffer back at its pin, placed and routed before the last repairs.
proc port_buffer {bterm} {
  set net [$bterm getNet]
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [$iterm getInst]
  }
  if {[llength $cells] == 1 && [regexp {^BUF} [[[lindex $cells 0] getMaster] getName]]} {
    return [lindex $cells 0]
  }
  return NULL
}

# A port faces logic where its net reaches any cell other than a buffer, an inverter or a tie cell.
proc faces_logic {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {^(BUF|INV|CKINV|HB|TIE)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set port_buffer_cell BUFx2_ASAP7_75t_L
set kept {}
set unbuffered {}
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[faces_logic $bterm]} {
    lappend unbuffered $bterm
  } elseif {[set buffer [port_buffer $bterm]] ne "NULL"} {
    lappend kept [$buffer getName]
  }
}
if {[llength $unbuffered]} {
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
  foreach bterm $unbuffered {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] \
      -location [list [microns [$box xMin]] [microns [expr {[$box yMax] + [dbu 1.0]}]]] \
      -buffer_name port_$name -net_name port_$name
    set buffer [port_buffer $bterm]
    if {$buffer eq "NULL"} {
      error "port $name: no buffer after insertion"
    }
    lappend kept [$buffer getName]
    puts "port $name: buffer [$buffer getName] restored"
  }
  detailed_placement
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $violations -verbose 0
}
set_dont_touch $kept
puts "[llength $kept] port buffers kept, [llength $unbuffered] restored"

# Hold buffers are told from setup repair's buffers by the name that repair gives them.
set known [instance_names]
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
  repair_timing -hold -hold_margin $eco_hold_margin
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
write_hold_report [file join $flow_dir reports 12_eco_hold.txt] $known $hold_buffer_pattern

# Extraction drops the router's patches, so the database is written first.
write_stage 12_eco
write_verilog [stage_file 12_eco v]
extract_parasitics -ext_model_file $rcx_rules
write_spef [stage_file 12_eco spef]
read_extraction [stage_file 12_eco spef]
if {![info exists router_violation_count]} {
  set router_violation_count [router_violations $violations]
}
report_stage 12_eco [dict create router_violations $router_violation_count wiring_faults $wiring_faults \
  rerouted_nets $rerouted]
