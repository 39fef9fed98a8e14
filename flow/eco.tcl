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

# PORT REGISTER CLOCKS
# The sign-off holds every port register within 5% of the period of the mean register arrival, and the routed wires
# put some further out than the tree stage saw: in r23c 86 of 1,841 port registers were over 35.7 ps at SS, the egress
# registers of one leaf at +38 ps and eg_data[206], on a leaf of bank 2's flush queue, at +57.9 ps. On the routed
# wires, each port register of the free tree that lies more than port_register_window from the mean at some corner
# takes its clock from the free-tree leaf within port_register_reach whose registers lie nearest its group's aim and
# within port_register_aim_window at every corner, and both clock nets are routed again. A leaf takes at most
# port_register_leaf_takes of them in a round, because each adds its load (with no bound, 60 moved to one leaf of the
# egress port and made its registers 30 ps later), and the next round measures the routed result again.
proc on_free_tree {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $::core_clock_port}]
    }
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![is_passing_cell $driver]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc clock_offsets {pins means} {
  set offsets {}
  dict for {corner reference} $means {
    set times {}
    foreach pin $pins {
      set time [clock_arrival $pin $corner $::core_clock_port]
      if {$time ne ""} {
        lappend times $time
      }
    }
    if {![llength $times]} {
      return {}
    }
    dict set offsets $corner [expr {[mean $times] - $reference}]
  }
  return $offsets
}

proc largest_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap {corner offset} $offsets {expr {abs($offset)}}]]
}

proc register_clock_pins {net limit} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend pins "[$inst getName]/CLK"
      if {[llength $pins] >= $limit} break
    }
  }
  return $pins
}

set register_moves {}
for {set round 1} {$round <= $port_register_rounds} {incr round} {
  if {$round > 1} {
    extract_parasitics -ext_model_file $rcx_rules
    write_spef [file join $flow_dir 12_eco_port_registers.spef]
    read_extraction [file join $flow_dir 12_eco_port_registers.spef]
  }
  set means {}
  foreach corner [dict keys $corner_libs] {
    dict set means $corner [mean_register_arrival $core_clock_port $corner 20]
  }
  set leaf_nets {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![llength [register_clock_pins $net 1]] || ![on_free_tree $net]} continue
    set driver [driver_inst $net]
    if {$driver eq "NULL"} continue
    dict set leaf_nets [$net getName] [list $net [center $driver] [clock_offsets [register_clock_pins $net 4] $means]]
  }
  set round_moves {}
  set leaf_takes {}
  global_route -start_incremental
  dict for {pattern spec} $port_branch_groups {
    set target [dict get $spec target]
    # The sign-off counts every register that a port of the group reaches or that reaches one, on either side.
    set registers [dict merge [input_registers $pattern] [output_registers $pattern]]
    foreach name [lsort [dict keys $registers]] {
      if {[dict exists $round_moves $name]} continue
      set inst [[block] findInst $name]
      set clock_pin [$inst findITerm CLK]
      set net [$clock_pin getNet]
      if {$net eq "NULL" || ![dict exists $leaf_nets [$net getName]]} continue
      set before [clock_offsets [list "$name/CLK"] $means]
      if {$before eq "" || [largest_offset $before] <= $port_register_window} continue
      lassign [center $inst] x y
      set best {}
      dict for {leaf entry} $leaf_nets {
        lassign $entry leaf_net place offsets
        lassign $place lx ly
        if {$leaf_net eq $net || $offsets eq "" || abs($lx - $x) + abs($ly - $y) > $port_register_reach} continue
        if {[largest_offset $offsets] > $port_register_aim_window} continue
        if {[dict exists $leaf_takes $leaf] && [dict get $leaf_takes $leaf] >= $port_register_leaf_takes} continue
        set miss [expr {abs([dict get $offsets $port_branch_corner] - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $leaf_net $offsets]
        }
      }
      if {$best eq ""} {
        dict set round_moves $name [list $pattern [$net getName] none $before {}]
        continue
      }
      lassign $best miss leaf_net predicted
      dict incr leaf_takes [$leaf_net getName]
      foreach changed [list $net $leaf_net] {
        if {[$changed getWire] ne "NULL"} {
          odb::dbWire_destroy [$changed getWire]
        }
      }
      $clock_pin disconnect
      $clock_pin connect $leaf_net
      dict set round_moves $name [list $pattern [$net getName] [$leaf_net getName] $before $predicted]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $violations -verbose 0
  dict for {name entry} $round_moves {
    dict set register_moves "$round $name" $entry
  }
  set moved [llength [lmap {name entry} $round_moves {expr {[lindex $entry 2] eq "none" ? [continue] : 1}}]]
  puts "port register round $round: $moved moved, [expr {[dict size $round_moves] - $moved}] with no leaf"
  if {$moved == 0} break
}
if {$port_register_rounds > 1} {
  file delete [file join $flow_dir 12_eco_port_registers.spef]
}
set channel [open [file join $flow_dir reports 12_eco_port_registers.txt] w]
puts $channel "port registers over $port_register_window ps from the mean register arrival on the routed wires, by round, ps:"
dict for {name entry} $register_moves {
  lassign $entry pattern old new before predicted
  puts $channel [format "  %-52s %-5s %s -> %s, before %s, leaf's registers %s" $name $pattern $old $new \
    [join [lmap {corner offset} $before {format "%s %.1f" $corner $offset}] " "] \
    [join [lmap {corner offset} $predicted {format "%s %.1f" $corner $offset}] " "]]
}
close $channel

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
