source [file join [file dirname [info script]] .. settings.tcl]

proc stage_file {stage extension} {
  return [file join $::flow_dir $stage.$extension]
}

proc liberty_files {corner} {
  return [concat [dict get $::corner_libs $corner] $::macro_libs]
}

proc read_libraries {} {
  define_corners {*}[dict keys $::corner_libs]
  foreach corner [dict keys $::corner_libs] {
    foreach file [liberty_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_technology {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  read_libraries
}

# Tool-specific options live in the tools folder; a missing hook leaves the step at its defaults.
proc hook {name} {
  set file [file join tools hooks $name.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Centre of an instance or a pin shape, in microns
proc center {object} {
  set box [$object getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Timing set-up shared by every stage after the netlist is linked
proc read_constraints {} {
  read_sdc $::sdc_file
  source $::rc_file
  set_dont_use $::dont_use
}

# Behind the tree, the constraints count port budgets from the register nearest the mean clock arrival, which is
# chosen when they are read. Read before any wires, that choice missed the mean by 33 ps at SS on r17, so the port paths
# looked 34 ps better than in sign-off. The constraints are therefore read first as before the tree, and read again
# once the wires are in: estimated from the placement, or the extraction named by parasitics.
proc open_stage {previous {clock_tree_built 0} {parasitics {}}} {
  set_thread_count $::threads
  read_libraries
  read_db [stage_file $previous odb]
  set ::clock_tree_built 0
  read_constraints
  if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
    if {$parasitics eq ""} {
      estimate_parasitics -placement
      choose_port_reference
    } else {
      read_extraction $parasitics
    }
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc choose_port_reference {} {
  set ::clock_tree_built 1
  source $::sdc_file
  set_propagated_clock [all_clocks]
}

# An extraction for each corner (CORNER in the name is replaced by the corner's), and the port reference register chosen
# again on it
proc read_extraction {parasitics} {
  foreach corner [dict keys $::corner_libs] {
    read_spef -corner $corner [string map [list CORNER $corner] $parasitics]
  }
  choose_port_reference
}

proc write_stage {stage} {
  file mkdir $::flow_dir
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}

proc close_stage {stage {extra {}}} {
  write_stage $stage
  report_stage $stage $extra
}

# STAGE REPORT
proc router_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $channel
  return $count
}

proc cell_summary {} {
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [dict create cells $cells cell_area_um2 [format %.1f $cell_area] \
    macro_area_um2 [format %.1f $macro_area] \
    utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]
}

proc timing_summary {} {
  set figures {}
  if {[catch {
    dict set figures setup_wns_ps [format %.1f [worst_slack -max -corner slow]]
    dict set figures setup_tns_ps [format %.1f [total_negative_slack -max -corner slow]]
    dict set figures hold_wns_ps [format %.1f [worst_slack -min -corner fast]]
    dict set figures hold_tns_ps [format %.1f [total_negative_slack -min -corner fast]]
  } message]} {
    puts "timing summary not available: $message"
  }
  return $figures
}

proc report_stage {stage {extra {}}} {
  set figures [dict merge [dict create stage $stage] [cell_summary] [timing_summary] $extra]
  file mkdir [file join $::flow_dir reports]
  set channel [open [file join $::flow_dir reports $stage.txt] w]
  dict for {key value} $figures {
    puts $channel [format "%-18s %s" $key $value]
    puts [format "%-18s %s" $key $value]
  }
  close $channel
}
source [file join [file dirname [info script]] regions.tcl]
