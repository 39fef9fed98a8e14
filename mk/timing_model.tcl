source [file join [file dirname [info script]] .. flow settings.tcl]

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set spef_file [file join $views_dir pag_$corner.spef]

# One corner a session, because with several loaded every model takes the slow corner's clock-to-output.
define_corners $corner
foreach file [concat [dict get $corner_libs $corner] $macro_libs] {
  read_liberty -corner $corner $file
}
read_db $::env(VIEWS_DB)
read_spef $spef_file

# CONSTRAINTS
# The copy has no driving cell on the inputs, which the model would otherwise add to every arc of the clock port.
# The parasitics are read again after it, because a load set after them is timed wrongly until then.
set clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $spef_file

# TIMING MODEL
write_timing_model -library_name pag_$corner [file join $views_dir pag_$corner.lib]
