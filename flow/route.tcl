source [file join [file dirname [info script]] lib stage.tcl]

open_stage 10_groute 1
read_guides [stage_file 10_groute guide]

# DETAILED ROUTE
set violations [file join $flow_dir reports 11_route_drc.rpt]
detailed_route -output_drc $violations -verbose 0
check_wiring

# Extraction drops the router's patches, so the database is written first.
write_stage 11_route
write_verilog [stage_file 11_route v]
extract_parasitics -ext_model_file $rcx_rules
write_spef [stage_file 11_route spef]

# The timer sees the extraction only once it is read back, and the stage report would otherwise time ideal wires.
# The port reference register is chosen again on the routed wires, as sign-off chooses it.
read_extraction [stage_file 11_route spef]
report_stage 11_route [dict create router_violations [router_violations $violations]]
