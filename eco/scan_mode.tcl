source [file join [file dirname [info script]] .. flow lib stage.tcl]

set eco_dir [setting_from_env ECO_DIR build/eco]
set start_db [setting_from_env ECO_START [file join $flow_dir 12_eco.odb]]
set report_dir [file join $eco_dir reports]
file mkdir $report_dir

set_thread_count $threads
read_libraries
read_db $start_db
read_constraints
set block [block]
set database [ord::get_db]
set tech [$database getTech]

proc master {name} {
  set master [$::database findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_clocked {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

proc is_inverter {inst} {
  return [regexp {^INVx} [[$inst getMaster] getName]]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

# Registers of a bus by their name in the netlist (NAME[BIT]$_KIND_), matched without the escapes that the database
# keeps before brackets
proc register_bits {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no register matches $pattern"
  }
  return $found
}

# START
# Every start cell is locked, so that the legalizer moves only the cells that this script adds.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "start: [dict size $start_cells] cells locked or fixed"

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# PORT
# scan_mode takes the next M6 track above scan_en, the last scan pin, so the west edge keeps its order and the clock
# and reset pins above stay where they are.
set scan_enable_pin [lindex [[$block findBTerm scan_en] getBPins] 0]
set scan_enable_box [lindex [$scan_enable_pin getBoxes] 0]
set pin_layer [$tech findLayer M6]
set track_pitch [dbu 0.064]
set track_offset [dbu 0.016]
set pin_y [expr {(([$scan_enable_box yMax] + [dbu 1.5] - $track_offset) / $track_pitch + 1) * $track_pitch + $track_offset}]
set pin_half_width [dbu 0.016]
set pin_length [dbu 0.4]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] < $pin_length && [$box yMax] > $pin_y - [dbu 1.0] && [$box yMin] < $pin_y + [dbu 1.0]} {
        error "pin [$bterm getName] stands within 1 um of the new pin at y [microns $pin_y]"
      }
    }
  }
}
set scan_mode_net [odb::dbNet_create $block scan_mode]
set scan_mode_bterm [odb::dbBTerm_create $scan_mode_net scan_mode]
$scan_mode_bterm setIoType INPUT
$scan_mode_bterm setSigType SIGNAL
set scan_mode_bpin [odb::dbBPin_create $scan_mode_bterm]
odb::dbBox_create $scan_mode_bpin $pin_layer 0 [expr {$pin_y - $pin_half_width}] $pin_length [expr {$pin_y + $pin_half_width}]
$scan_mode_bpin setPlacementStatus FIRM
puts "port scan_mode: M6 at y [microns $pin_y] um on the west edge"

# TEST POINTS
# Each mask is a two-input gate put in front of the loads of a select net: the select net drives its first input,
# scan_mode or its local inverse the second, and its output takes over the loads. The cells stand beside the select
# net's driver and loads.
set added {}
set masks {}

proc add_cell {master_name name x y} {
  set inst [odb::dbInst_create $::block [master $master_name] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [center [$iterm getInst]] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# The mask takes the drive of the select net's loads: x2 up to 16 loads, x4 up to 40, x6 beyond.
proc insert_mask {select_net loads function name side_net} {
  set count [llength $loads]
  set size [expr {$count <= 16 ? 2 : ($count <= 40 ? 4 : 6)}]
  set master_name ${function}x${size}_ASAP7_75t_L
  set driver [net_driver $select_net]
  lassign [centroid [concat $loads [list $driver]]] x y
  set inst [add_cell $master_name $name $x $y]
  set masked_net [odb::dbNet_create $::block scan_mode_masked_[string range $name 15 end]]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $masked_net
  }
  [$inst findITerm A] connect $select_net
  [$inst findITerm B] connect $side_net
  [$inst findITerm Y] connect $masked_net
  lappend ::masks [list $name [$select_net getName] [llength $loads] $master_name]
  return $inst
}

proc add_inverter {name x y} {
  set inst [add_cell INVx1_ASAP7_75t_L $name $x $y]
  set net [odb::dbNet_create $::block scan_mode_inverse_[string range $name 14 end]]
  [$inst findITerm A] connect $::scan_mode_net
  [$inst findITerm Y] connect $net
  return $inst
}

# BANK READ SELECTS
# read_data and read_be load the macros' outputs through AND gates whose other input is the bank's reading term,
# after a tree of buffers. The mask goes on the highest net of that tree that feeds nothing but those gates, so that
# read_loaded, the read gate's enable and the sequencer keep the reading term.
proc select_pins {flops} {
  set pins {}
  foreach flop $flops {
    set data_net [[$flop findITerm D] getNet]
    set gate [[net_driver $data_net] getInst]
    while {[regexp {^(BUF|HB)} [[$gate getMaster] getName]]} {
      set gate [[net_driver [[$gate findITerm A] getNet]] getInst]
    }
    if {![string match AND2x* [[$gate getMaster] getName]]} {
      error "[$flop getName]: D is driven by [[$gate getMaster] getName], not by an AND gate"
    }
    set macro_inputs 0
    set selects {}
    foreach iterm [$gate getITerms] {
      if {![$iterm isInputSignal]} continue
      set source [net_driver [$iterm getNet]]
      if {$source ne "NULL" && [[[$source getInst] getMaster] isBlock]} {
        incr macro_inputs
      } else {
        lappend selects $iterm
      }
    }
    if {$macro_inputs != 1 || [llength $selects] != 1} {
      error "[$flop getName]: its AND gate [$gate getName] has $macro_inputs macro inputs"
    }
    lappend pins [lindex $selects 0]
  }
  return $pins
}

# A net is exclusive when every load is a select pin, or a buffer or inverter whose output net is exclusive.
proc exclusive {net} {
  global exclusive_memo targets
  set id [$net getId]
  if {[info exists exclusive_memo($id)]} {
    return $exclusive_memo($id)
  }
  set result 1
  if {[llength [$net getBTerms]] > 0} {
    set result 0
  }
  foreach iterm [$net getITerms] {
    if {!$result} break
    if {![$iterm isInputSignal]} continue
    if {[info exists targets([pin_name $iterm])]} continue
    set inst [$iterm getInst]
    if {![is_repeater $inst] || ![exclusive [output_net $inst]]} {
      set result 0
    }
  }
  set exclusive_memo($id) $result
  return $result
}

# Inversions from the given loads of a net to the select pins below them; every path must agree.
proc inversions {loads} {
  global targets
  set counts {}
  foreach iterm $loads {
    if {[info exists targets([pin_name $iterm])]} {
      lappend counts 0
      continue
    }
    set inst [$iterm getInst]
    set below [inversions [input_loads [output_net $inst]]]
    lappend counts [expr {$below + [is_inverter $inst]}]
  }
  set parities [lsort -unique [lmap count $counts {expr {$count % 2}}]]
  if {[llength $parities] != 1} {
    error "[pin_name [lindex $loads 0]]: select pins below it differ in polarity"
  }
  return [lindex $counts 0]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Mask points, each a net and those of its loads that lead only to select pins. From each select pin the walk climbs
# through buffers and inverters while the net above feeds nothing else, and the mask goes where it stops. Where the
# net above also feeds other logic (read_loaded shares buffers with the data's select in some banks), the mask takes
# only the clean loads of that net.
proc add_point {net iterm} {
  global points
  dict set points [$net getName] net $net
  dict set points [$net getName] loads [pin_name $iterm] $iterm
}

proc mask_points {pins} {
  global targets exclusive_memo points
  array unset targets
  array unset exclusive_memo
  set points {}
  foreach pin $pins {
    set targets([pin_name $pin]) 1
  }
  foreach pin $pins {
    set net [$pin getNet]
    if {![exclusive $net]} {
      add_point $net $pin
      continue
    }
    while 1 {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
        foreach iterm [input_loads $net] {
          add_point $net $iterm
        }
        break
      }
      set input [[$driver getInst] findITerm A]
      set above [$input getNet]
      if {![exclusive $above]} {
        add_point $above $input
        break
      }
      set net $above
    }
  }
  set result {}
  dict for {name point} $points {
    lappend result [list [dict get $point net] [dict values [dict get $point loads]]]
  }
  return $result
}

set banks [llength [lsort -unique [lmap inst [register_bits {g_bank\[*\].u_bank.read_data\[0\]$*}] {$inst getName}]]]
for {set bank 0} {$bank < $banks} {incr bank} {
  set flops [concat [register_bits "g_bank\\\[$bank\\\].u_bank.read_data\\\[*\\\]\$*"] \
                    [register_bits "g_bank\\\[$bank\\\].u_bank.read_be\\\[*\\\]\$*"]]
  set pins [select_pins $flops]
  set points [mask_points $pins]
  lassign [centroid [lmap point $points {net_driver [lindex $point 0]}]] x y
  set inverter [add_inverter scan_mode_inv_bank$bank $x $y]
  set index 0
  foreach point $points {
    lassign $point net loads
    set name scan_mode_mask_bank${bank}_$index
    if {[inversions $loads] % 2 == 0} {
      insert_mask $net $loads AND2 $name [[$inverter findITerm Y] getNet]
    } else {
      insert_mask $net $loads OR2 $name $scan_mode_net
    }
    incr index
  }
  puts "bank $bank: [llength $flops] registers behind [llength $points] mask points"
}

# WRITE-BACK BYPASS
# The bypass select is the net in the write-back registers' input cone that is 0 whenever bypass_valid is 0 and that
# no other such net drives through a buffer. It is found by the timer's constant propagation, with bypass_valid
# held at 0 (its flop has only an inverted output) and the table's outputs left free.
set bypass_flop [lindex [register_bits {u_egress.u_builder.bypass_valid$*}] 0]
set_case_analysis 1 [get_pins [$bypass_flop getName]/QN]
set cone {}
set queue [lmap inst [concat [register_bits {u_egress.u_builder.writeback_base\[*\]$*}] \
                             [register_bits {u_egress.u_builder.writeback_signal\[*\]$*}]] {[$inst findITerm D] getNet}]
while {[llength $queue] > 0} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $cone [$net getName]]} continue
  dict set cone [$net getName] $net
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {[is_clocked $inst]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
set table_loads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          dict set table_loads [[$load getInst] getName] 1
        }
      }
    }
  }
}
set candidates {}
dict for {name net} $cone {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [is_clocked [$driver getInst]]} continue
  if {[sta::pin_sim_logic_value [get_pins [pin_name $driver]]] ne "0"} continue
  # the net must select between the table's output and the bypass: it meets a table output at one of its loads
  set selects 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [dict exists $table_loads [[$load getInst] getName]]} {
      set selects 1
    }
  }
  if {!$selects} continue
  if {[is_repeater [$driver getInst]]} continue
  lappend candidates $net
}
unset_case_analysis [get_pins [$bypass_flop getName]/QN]

# A select that another one drives (the bypass select ANDed with update, say) follows the mask on that one.
set names [lmap net $candidates {$net getName}]
set roots {}
foreach net $candidates {
  set derived 0
  foreach iterm [[[net_driver $net] getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $names} {
      set derived 1
    }
  }
  if {!$derived} {
    lappend roots $net
  }
}
set candidates $roots
if {[llength $candidates] != 1} {
  error "write-back bypass: [llength $candidates] select nets found ([lmap net $candidates {$net getName}])"
}
set bypass_net [lindex $candidates 0]
set bypass_mask [insert_mask $bypass_net [input_loads $bypass_net] OR2 scan_mode_mask_bypass $scan_mode_net]
puts "write-back bypass: select net [$bypass_net getName] from [pin_name [net_driver $bypass_net]] forced to 1"

# PEER TABLE CAPTURE
# The capture gate's enable is masked after the reset OR, so pt_read_data keeps its shifted value in capture.
set capture_gate [find_inst u_egress.u_builder.u_capture_gate.u_icg]
set enable_net [[$capture_gate findITerm ENA] getNet]
lassign [center $capture_gate] x y
set capture_inverter [add_inverter scan_mode_inv_capture $x $y]
set enable_loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend enable_loads [pin_name $iterm]
  }
}
if {$enable_loads ne [list [pin_name [$capture_gate findITerm ENA]]]} {
  error "capture gate enable [$enable_net getName] has other loads: $enable_loads"
}
insert_mask $enable_net [input_loads $enable_net] AND2 scan_mode_mask_capture [[$capture_inverter findITerm Y] getNet]

# SCAN_MODE BUFFERS
# For slew only: a chain of buffers from the pin eastward, each within about 75 um of the next, every load hung on
# the buffer of its stretch.
set scan_mode_loads {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $scan_mode_net} {
      lappend scan_mode_loads $iterm
    }
  }
}
set load_x [lmap iterm $scan_mode_loads {lindex [center [$iterm getInst]] 0}]
set load_y [lmap iterm $scan_mode_loads {lindex [center [$iterm getInst]] 1}]
set trunk_y [expr {([tcl::mathfunc::min {*}$load_y] + [tcl::mathfunc::max {*}$load_y]) / 2}]
set east [tcl::mathfunc::max {*}$load_x]
set stretch 75.0
set stretches [expr {int(ceil($east / $stretch))}]
set buffers {}
set upstream $scan_mode_net
for {set index 0} {$index < $stretches} {incr index} {
  set x [expr {$index == 0 ? 3.0 : $index * $stretch}]
  set y [expr {$index == 0 ? [microns $pin_y] : $trunk_y}]
  set buffer [add_cell BUFx4_ASAP7_75t_L scan_mode_buf_$index $x $y]
  set net [odb::dbNet_create $block scan_mode_$index]
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  lappend buffers $buffer
  set upstream $net
}
foreach iterm $scan_mode_loads {
  set x [lindex [center [$iterm getInst]] 0]
  set index [expr {min($stretches - 1, int(floor(($x + $stretch / 2) / $stretch)))}]
  $iterm disconnect
  $iterm connect [output_net [lindex $buffers $index]]
}
puts "scan_mode: [llength $scan_mode_loads] loads on [llength $buffers] buffers"

# PLACEMENT
global_connect
detailed_placement
check_placement
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] start_master start_location
    if {[[$inst getMaster] getName] ne $start_master || [$inst getLocation] ne $start_location} {
      lappend moved $name
    }
  }
}
if {[llength $moved] > 0} {
  error "[llength $moved] start cells moved or changed: [lrange $moved 0 9]"
}

# ROUTING
# Only the new nets and the select nets whose loads moved lose their wires.
set changed {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
set violations [file join $report_dir 1_route_drc.rpt]
detailed_route -output_drc $violations -verbose 0
set router_violations [router_violations $violations]
set wiring_faults [check_wiring]

# START STATUS
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
  }
}
set_dont_touch [lmap inst $added {$inst getName}]

# REPORT
set channel [open [file join $report_dir 1_test_points.txt] w]
puts $channel [format "%-28s %-22s %6s  %s" cell "select net" loads master]
foreach mask $masks {
  puts $channel [format "%-28s %-22s %6d  %s" {*}$mask]
}
puts $channel ""
puts $channel [format "%-28s %-18s %8s %8s" cell master x_um y_um]
foreach inst $added {
  lassign [center $inst] x y
  puts $channel [format "%-28s %-18s %8.2f %8.2f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
close $channel

file mkdir $eco_dir
write_db [file join $eco_dir 1_scan_mode.odb]
write_def [file join $eco_dir 1_scan_mode.def]
set figures [dict create stage 1_scan_mode cells_added [llength $added] test_points [llength $masks] \
  changed_nets [dict size $changed] router_violations $router_violations wiring_faults $wiring_faults]
set channel [open [file join $report_dir 1_scan_mode.txt] w]
dict for {key value} $figures {
  puts $channel [format "%-18s %s" $key $value]
  puts [format "%-18s %s" $key $value]
}
close $channel
