# Routed repair for flow/eco.tcl, in the place-and-route tool's own loop: each round repairs on extracted wires,
# routes the changed nets again, extracts and keeps the round only if it gained. The design rules (slew and
# capacitance) are repaired too. Six rounds at most, each kept for any gain (in r11 the second of three rounds
# was undone for too little gain with setup still 8.5 ps short), with the router's remaining violations written to the file
# that the stage reports from. Then the router's markers are mended, and the count that remains is the stage's.
# Reads rcx_rules, eco_setup_margin, eco_hold_margin and violations; sets router_violation_count.
repair_routed_timing -rounds 6 -all_gains -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $rcx_rules] \
  -route_args [list -output_drc $violations -verbose 0]
set router_violation_count [finish_route]
puts "routed repair: $router_violation_count router violations left after mending"
