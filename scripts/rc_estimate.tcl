source [file join [file dirname [info script]] .. flow lib stage.tcl]

# LAYOUT
# The Liberty files must be read before the layer RC, which is given in their units (fF per um).
set_thread_count $threads
read_technology
if {[info exists ::env(CHECK_RC_DB)]} {
  read_db $::env(CHECK_RC_DB)
} else {
  # OpenROAD reads no database of the flow's router, so the routes come back from the guides that it wrote.
  # The router warns (GRT-0008) that such routes are not meant for estimation. Each guide keeps its layer
  # and its length, which is all that the layer RC multiplies.
  read_def $::env(CHECK_RC_DEF)
  read_guides $::env(CHECK_RC_GUIDES)
}
source $rc_file
# The flow's own estimator also takes the hook that the global-route stage takes, so that it estimates as that stage did.
if {[info exists ::env(CHECK_RC_DB)]} {
  hook groute_estimates
}

# ESTIMATE
# One SPEF a corner, named after the corner.
estimate_parasitics -global_routing -spef_file $::env(CHECK_RC_SPEF)
