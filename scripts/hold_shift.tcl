# Hold slack of every endpoint within 25 ps of failing, on the tree stage's database: first on placement estimates, as
# the tree stage's hold repair saw it, then on global-route estimates, as the global-route stage sees it before its own
# repair. scripts/hold_shift.py compares the two by path class. Reads HOLD_SHIFT_OUT (the prefix of the two tables).
source [file join [file dirname [info script]] .. flow lib stage.tcl]
source [file join [file dirname [info script]] .. flow lib clock.tcl]

proc dump_hold {file} {
  set channel [open $file w]
  foreach corner [dict keys $::corner_libs] {
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 25 -corner $corner] {
      set start [get_full_name [[lindex [$path points] 0] pin]]
      puts $channel [join [list $corner [format %.2f [expr {[$path slack] * 1e12}]] $start [get_full_name [$path pin]]] "\t"]
    }
  }
  close $channel
}

open_stage 9_cts 1
dump_hold $::env(HOLD_SHIFT_OUT).place
hook groute_estimates
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_iterations -allow_congestion
estimate_parasitics -global_routing
choose_port_reference
dump_hold $::env(HOLD_SHIFT_OUT).groute
