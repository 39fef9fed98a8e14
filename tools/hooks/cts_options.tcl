# Options of the place-and-route tool's own tree builder, for flow/cts.tcl (appended to cts_options).
# -load_ratio scales the builder's slew aim by value/0.6. At the default aim, the builder's own view of the tree
# (18.8 ps of skew, latency 436 to 455 ps) and the timer's (registers 459 to 543 ps at SS) parted by up to 88 ps on
# subtrees behind heavily loaded buffers, where it had even added balancing delay; the ECO stage then ended at
# -14.3 ps on paths from the banks' flush queues into egress. At 0.4 the timer read 425 to 484 ps, the tree stage left
# 10,624 hold buffers instead of 17,413, and the ECO stage ended at +5.8 ps (runs/r17).
lappend cts_options -load_ratio 0.4
