source [file join [file dirname [info script]] lib stage.tcl]

open_stage 7_scan_stitch

# PORT BUFFERS
buffer_ports -inputs -outputs

# TIMING-DRIVEN PLACEMENT
# The pins are fixed by now, so the placer runs with its timing and routability aims.
global_placement -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# ELECTRICAL REPAIR
set_max_fanout $max_fanout [current_design]
repair_design
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR ON IDEAL CLOCKS
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

close_stage 8_place
report_regions 8_place
