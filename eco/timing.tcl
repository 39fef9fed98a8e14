source [file join [file dirname [info script]] .. flow lib stage.tcl]
source [file join [file dirname [info script]] .. flow lib hold.tcl]
source [file join [file dirname [info script]] .. flow lib clock.tcl]

# Timing of one layout in one mode with one extraction, for the comparison of the ECO with its start: the worst setup
# slack at SS and hold slack at FF, the same by path class (what starts the path, what ends it), and the clock
# arrival at every sink of the clock nets whose wires the ECO moved. CORNER in the SPEF's name is replaced by the
# corner's own name (SS, FF).
set database_file $::env(TIMING_DB)
set spef_file $::env(TIMING_SPEF)
set sdc $::env(TIMING_SDC)
set out $::env(TIMING_OUT)
set held [setting_from_env TIMING_HOLD ""]
set nets_file [setting_from_env TIMING_NETS ""]
set limit 60.0

set_thread_count $threads
read_libraries
read_db $database_file
set ::clock_tree_built 1
read_sdc $sdc
source $rc_file
set_propagated_clock [all_clocks]
dict for {corner name} {slow SS fast FF} {
  read_spef -corner $corner [string map [list CORNER $name] $spef_file]
}

# The port budgets count from the register nearest the mean clock arrival, chosen when the constraints are read, so
# they are read again with the wires in, as the flow's stages do.
read_sdc $sdc
set_propagated_clock [all_clocks]

# HELD INPUTS
# Each input named in TIMING_HOLD must exist and carry its value by the constraints' case analysis.
foreach item $held {
  lassign [split $item =] port value
  if {[get_ports -quiet $port] eq ""} {
    error "held input $port is not a port of the layout"
  }
  set seen {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"] {
    lappend seen [sta::pin_sim_logic_value $pin]
  }
  set seen [lsort -unique $seen]
  if {$seen ne $value} {
    error "the constraints hold $port at '$seen', not at $value"
  }
}

set channel [open $out w]
puts $channel "layout       $database_file"
puts $channel "parasitics   $spef_file"
puts $channel "constraints  $sdc"
puts $channel "held         [expr {$held eq "" ? "none" : $held}]"
puts $channel [format "setup_wns_ps %.1f" [worst_slack -max -corner slow]]
puts $channel [format "hold_wns_ps  %.1f" [worst_slack -min -corner fast]]

# PATH CLASSES
puts $channel ""
puts $channel [format "%-5s %-6s %-28s %9s %10s" check corner class endpoints "worst ps"]
foreach {check delay corner} {setup max slow hold min fast} {
  set classes {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $limit -corner $corner] {
    set start [get_full_name [[lindex [$path points] 0] pin]]
    set class "[path_start_kind $start]->[path_end_kind [get_full_name [$path pin]]]"
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 $slack]
    }
    lassign [dict get $classes $class] count worst
    dict set classes $class [list [incr count] [expr {min($worst, $slack)}]]
  }
  foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count worst
    puts $channel [format "%-5s %-6s %-28s %9d %10.1f" $check $corner $class $count $worst]
  }
  puts $channel [format "%-5s %-6s %-28s" $check $corner "(endpoints under $limit ps)"]
}

# MOVED CLOCK NETS
# Sinks of the clock nets named in TIMING_NETS that exist in this layout, with their clock arrival at each corner.
if {$nets_file ne ""} {
  puts $channel ""
  puts $channel [format "%-28s %-60s %9s %9s" "clock net" sink "SS ps" "FF ps"]
  set source [open $nets_file]
  while {[gets $source line] >= 0} {
    lassign $line name cause
    if {![string match clknet* $name]} continue
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      error "clock net $name of $nets_file is not in $database_file"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set clock [get_name [lindex [get_property [get_pins $pin] clocks] 0]]
      set arrivals {}
      foreach corner {slow fast} {
        set arrival [clock_arrival [get_pins $pin] $corner $clock]
        lappend arrivals [expr {$arrival eq "" ? "untimed" : [format %.1f $arrival]}]
      }
      puts $channel [format "%-28s %-60s %9s %9s" $name $pin {*}$arrivals]
    }
  }
  close $source
}
close $channel
