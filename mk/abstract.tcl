source [file join [file dirname [info script]] .. flow settings.tcl]

set views_dir $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)

define_corners {*}$corners
foreach corner $corners {
  foreach file [concat [dict get $corner_libs $corner] $macro_libs] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(VIEWS_DB)

# ABSTRACT AND NETLIST
write_abstract_lef -bloat_occupied_layers [file join $views_dir pag.lef]
write_verilog -remove_cells [concat $fill_cells $tap_cell] [file join $views_dir pag.v]

# CONSTRAINTS BY MODE
# Each mode is read behind the tree with every corner's parasitics, so that its port budgets name the
# reference pin that this layout gives, and is written out flat.
foreach corner $corners {
  read_spef -corner $corner [file join $views_dir pag_$corner.spef]
}
set clock_tree_built 1
foreach mode $::env(VIEWS_MODES) {
  read_sdc -mode $mode [file join constraints pag_$mode.sdc]
}
foreach mode $::env(VIEWS_MODES) {
  set_mode $mode
  set_propagated_clock [all_clocks]
  write_sdc [file join $views_dir pag_$mode.sdc]
}
