source [file join [file dirname [info script]] lib stage.tcl]
source [file join [file dirname [info script]] lib clock.tcl]
source [file join [file dirname [info script]] lib hold.tcl]

open_stage 9_cts 1

# ESTIMATES ON GLOBAL ROUTES
# The tool's own estimator can be told the extraction rules, so that its estimates of the routes foretell the
# extraction after detailed routing; the hook holds that command (runs/r17).
hook groute_estimates

# GLOBAL ROUTE
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion [file join $flow_dir reports 10_groute_congestion.rpt]
global_route -congestion_iterations $route_iterations -congestion_report_file $congestion -allow_congestion
estimate_parasitics -global_routing
choose_port_reference
report_stage 10_groute_before_repair [dict create overflow [overflow_summary $congestion]]

# REPAIR ON ROUTED ESTIMATES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
set known [instance_names]
write_hold_misses [file join $flow_dir reports 10_groute_hold_before.txt] $hold_margin
set hold_options {}
hook hold_options
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
write_hold_report [file join $flow_dir reports 10_groute_hold.txt] $known
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
estimate_parasitics -global_routing
choose_port_reference

write_guides [stage_file 10_groute guide]
set overflow [overflow_by_region $congestion]
close_stage 10_groute [dict create overflow [overflow_summary $congestion]]
report_regions 10_groute $overflow
