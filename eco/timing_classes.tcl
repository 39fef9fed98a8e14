source [file join [file dirname [info script]] .. flow lib stage.tcl]
source [file join [file dirname [info script]] .. flow lib hold.tcl]

# Worst setup slack at SS and worst hold slack at FF by path class (what starts the path, what ends it), on one layout
# with one extraction, for the comparison of the ECO with its start. CORNER in the SPEF's name is replaced by the
# corner's own name.
set database_file $::env(CLASSES_DB)
set spef_file $::env(CLASSES_SPEF)
set sdc $::env(CLASSES_SDC)
set out $::env(CLASSES_OUT)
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

set channel [open $out w]
puts $channel "layout $database_file"
puts $channel "parasitics $spef_file"
puts $channel "constraints $sdc"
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
  puts $channel [format "%-5s %-6s %-28s %9s %10s" $check $corner "(endpoints under $limit ps)" "" ""]
}
close $channel
