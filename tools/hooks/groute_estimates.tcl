# Estimates on global routes for flow/groute.tcl: the place-and-route tool's estimator reads the platform's extraction
# rules, so that its estimates foretell the extraction after detailed routing. Against the flow's extraction of the
# routed block, 84% to 91% of nets over 20 um by layer were then within 15%, against 39% to 80% from the layer RC alone,
# and the global-route repair worked to -71.8 ps instead of -87.6 ps with 1,638 fewer cells added (runs/r17).
# Reads rcx_rules.
set_extraction_rules_file $rcx_rules
