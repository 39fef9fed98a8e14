source [file join [file dirname [info script]] .. flow lib stage.tcl]

set eco_dir [setting_from_env ECO_DIR build/eco]
set flow_dir $eco_dir
set report_dir [file join $eco_dir reports]
set nets_file [file join $report_dir nets.txt]

set_thread_count $threads
read_libraries
read_db [file join $eco_dir 1_scan_mode.odb]
read_constraints
set_case_analysis 0 [get_ports scan_mode]

# FILL
filler_placement $fill_cells
global_connect
check_placement

# NAMES
# As in the flow's last stage: a net that shares its name with a cell cannot be read back from Verilog.
set renamed 0
foreach net [[block] getNets] {
  set name [$net getName]
  if {[[block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "renamed $renamed nets that shared a cell's name"

# OUTPUTS
write_db [file join $eco_dir scan_mode.odb]
write_def [file join $eco_dir scan_mode.def]
write_verilog -remove_cells $fill_cells [file join $eco_dir scan_mode.v]
extract_parasitics -ext_model_file $rcx_rules
write_spef [file join $eco_dir scan_mode.spef]
read_extraction [file join $eco_dir scan_mode.spef]
set antenna_file [file join $report_dir 2_antennas.txt]
set antenna_violations [check_antennas -report_file $antenna_file]

# TIMING
# Functional mode as the flow times it (scan_en free, so that shift paths count for hold), with scan_mode held at 0,
# on the flow's own extraction.
set router_violation_count [router_violations [file join $report_dir 1_route_drc.rpt]]
set wiring_faults [check_wiring]
report_stage 2_finish [dict create router_violations $router_violation_count wiring_faults $wiring_faults \
  antenna_violations $antenna_violations]
foreach corner [dict keys $corner_libs] {
  report_checks -path_delay max -corner $corner -digits 1 > [file join $report_dir 2_setup_$corner.txt]
  report_checks -path_delay min -corner $corner -digits 1 > [file join $report_dir 2_hold_$corner.txt]
}

proc pin_slack {pin property} {
  set slack [get_property $pin $property]
  if {$slack eq "" || [string match -nocase *inf* $slack]} {
    return ""
  }
  return [expr {$slack * 1.0}]
}

proc format_slack {slack} {
  return [expr {$slack eq "" ? "untimed" : [format %.1f $slack]}]
}

# TEST POINT PATHS
# The worst setup and hold slack of every path through each test point's output.
set channel [open [file join $report_dir 2_test_point_slack.txt] w]
puts $channel [format "%-28s %10s %10s" cell setup_ps hold_ps]
foreach inst [get_cells scan_mode_mask_*] {
  set pin [get_pins [get_full_name $inst]/Y]
  puts $channel [format "%-28s %10s %10s" [get_full_name $inst] \
    [format_slack [pin_slack $pin slack_max]] [format_slack [pin_slack $pin slack_min]]]
}
close $channel

# HOLD ON MOVED WIRES
# Every net that the ECO added, rewired or whose wires the router moved, by its driver's worst hold slack, which
# bounds every endpoint behind it. A clock net moves the capture edge too, so it is judged as well at the data inputs
# of every register that it clocks through the tree below it. The flow keeps its ECO margin there, because its
# extraction read hold up to 6.1 ps better than the sign-off's.
proc clocked_registers {net} {
  global registers_below
  set id [$net getId]
  if {[info exists registers_below($id)]} {
    return $registers_below($id)
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set output NULL
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        set output [$pin getNet]
      }
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
      lappend found $inst
    } elseif {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
      lappend found {*}[clocked_registers $output]
    }
  }
  set registers_below($id) $found
  return $found
}

proc capture_slack {net} {
  set worst ""
  foreach inst [clocked_registers $net] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK" || [$iterm getNet] eq "NULL"} continue
      set slack [pin_slack [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_min]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

set channel [open $nets_file]
set checked 0
set untimed 0
set short {}
set worst ""
while {[gets $channel line] >= 0} {
  lassign $line name cause
  if {$cause eq "removed"} continue
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [[block] findNet ${name}_net]
  }
  if {$net eq "NULL"} {
    error "net $name of $nets_file is not in the layout"
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    incr untimed
    continue
  }
  set slack [pin_slack [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_min]
  if {[$net getSigType] eq "CLOCK"} {
    set capture [capture_slack $net]
    if {$capture ne "" && ($slack eq "" || $capture < $slack)} {
      set slack $capture
    }
  }
  if {$slack eq ""} {
    incr untimed
    continue
  }
  incr checked
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list $name $slack]
  }
  if {$slack < $eco_hold_margin} {
    lappend short [list $name $cause $slack]
  }
}
close $channel
set channel [open [file join $report_dir 2_moved_wire_hold.txt] w]
puts $channel "nets timed        $checked"
puts $channel "nets untimed      $untimed (port-driven or constant)"
puts $channel "margin            $eco_hold_margin ps"
puts $channel "worst             [lindex $worst 0] [format_slack [lindex $worst 1]] ps"
puts $channel "under the margin  [llength $short]"
foreach item $short {
  puts $channel [format "  %-30s %-6s %8.1f" {*}$item]
}
close $channel
puts "hold on moved wires: $checked nets timed, worst [format_slack [lindex $worst 1]] ps, [llength $short] under $eco_hold_margin ps"
if {[llength $short] > 0} {
  error "[llength $short] nets that the ECO moved hold less than $eco_hold_margin ps ([file join $report_dir 2_moved_wire_hold.txt])"
}
