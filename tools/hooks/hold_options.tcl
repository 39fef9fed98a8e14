# Options of the place-and-route tool's hold repair, for flow/cts.tcl and flow/groute.tcl (appended to hold_options).
# By default the repair also pads ends that meet the hold margin narrowly, as a reserve for routing. At r20's global-route
# stage it found 3 ends under the 3 ps margin and still inserted 2,365 hold buffers; hold slack moved by a median of
# -0.1 ps and a 10th percentile of -3.0 ps from the tree stage's estimates to the global routes' (runs/r21). The
# repair therefore mends the ends that miss the margin, and keeps nothing in hand at the others.
lappend hold_options -hold_missed_only
