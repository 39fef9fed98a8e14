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
set lef_file [file join $views_dir pag.lef]
write_abstract_lef -bloat_occupied_layers $lef_file
write_verilog -remove_cells [concat $fill_cells $tap_cell] [file join $views_dir pag.v]

# PINS OF THE ABSTRACT
# Every port of the layout must be a pin of the abstract, so that a port added by an ECO reaches the top.
set channel [open $lef_file]
set lef_pins {}
foreach {line name} [regexp -all -inline -line {^[ \t]*PIN[ \t]+(\S+)} [read $channel]] {
  dict set lef_pins $name 1
}
close $channel
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![dict exists $lef_pins [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "$lef_file lacks [llength $missing] ports of the layout: [lrange [lsort $missing] 0 9]"
}

# CONSTRAINTS BY MODE
# Each mode is read behind the tree with every corner's parasitics, so that its port budgets name the
# reference pin that this layout gives, and is written out flat.
foreach corner $corners {
  read_spef -corner $corner [file join $views_dir pag_$corner.spef]
}
set clock_tree_built 1
foreach mode $::env(VIEWS_MODES) {
  read_sdc -mode $mode [file join $::env(VIEWS_CONSTRAINTS) pag_$mode.sdc]
}
foreach mode $::env(VIEWS_MODES) {
  set_mode $mode
  set_propagated_clock [all_clocks]
  write_sdc [file join $views_dir pag_$mode.sdc]
}
