source [file join [file dirname [info script]] .. flow lib stage.tcl]

set step $::env(LIBCMP_STEP)
set corner $::env(LIBCMP_CORNER)
set out_dir $::env(LIBCMP_DIR)
set constraints $::env(LIBCMP_SDC)
sta::set_thread_count [setting_from_env LIBCMP_THREADS 1]
file mkdir $out_dir

# PORT GROUPS
# scan_en and scan_mode are held by set_case_analysis in functional mode, so they have no timing in either session.
set port_groups {
  sa_in    {input  {sa_*}}
  sa_out   {output {sa_*}}
  sb_in    {input  {sb_*}}
  sb_out   {output {sb_*}}
  eg_in    {input  {eg_*}}
  eg_out   {output {eg_*}}
  ring_in  {input  {ring_in_* ring_id*}}
  ring_out {output {ring_*}}
  scan_in  {input  {scan_in*}}
  scan_out {output {scan_out*}}
  resets   {input  {rst_n ring_rst_n}}
}

# {group {setup {slack port} hold {slack port}}}, with an empty pair where no path is timed
proc group_slacks {groups} {
  set found {}
  dict for {group spec} $groups {
    lassign $spec direction patterns
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set point [expr {$direction eq "input" ? "startpoint" : "endpoint"}]
    foreach {check delay} {setup max hold min} {
      set worst {}
      if {[llength $ports]} {
        foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
          set slack [get_property $end slack]
          if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end $point]]]
          }
        }
      }
      dict set found $group $check $worst
    }
  }
  return $found
}

proc write_dict {file name value} {
  set channel [open $file w]
  puts $channel "# Written by scripts/compare_liberty.tcl"
  puts $channel [list set $name $value]
  close $channel
}

if {$step eq "layout"} {
  # LAYOUT
  # The layout's netlist and extraction (the sign-off's by default) with the kit's views for the corner, and the
  # constraints behind the tree, so that the port budgets count from the register that they choose on these wires.
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  define_corners $corner
  foreach file [liberty_files $corner] {
    read_liberty -corner $corner $file
  }
  read_verilog $::env(LIBCMP_NETLIST)
  link_design $design_name
  read_spef $::env(LIBCMP_SPEF)
  set clock_tree_built 1
  read_sdc $constraints
  set_propagated_clock [all_clocks]

  # REFERENCE REGISTERS
  write_sdc [file join $out_dir layout.sdc]
  set channel [open [file join $out_dir layout.sdc]]
  set references {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_(?:in|out)put_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
           $line -> clock pin]} {
      dict set references $clock pin $pin
    }
  }
  close $channel
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    if {![dict exists $references $clock]} {
      puts "FAIL $corner: no port budget of $clock names a reference register"
      exit 1
    }
    set pin [get_pins [dict get $references $clock pin]]
    dict set references $clock early [get_property $pin arrival_min_rise]
    dict set references $clock late [get_property $pin arrival_max_rise]
  }

  write_dict [file join $out_dir layout.tcl] layout [dict create references $references slacks [group_slacks $port_groups]]
  exit 0
}

# VIEW IN A WRAPPER
set liberty $::env(LIBCMP_LIBERTY)
define_corners $corner
read_liberty -corner $corner $liberty
foreach file $macro_libs {
  read_liberty -corner $corner $file
}
set view [lindex [get_lib_cells */$design_name] 0]
if {$view eq ""} {
  puts "FAIL $corner: $liberty has no cell $design_name"
  exit 1
}

set names {}
set declarations {}
set connections {}
set ports [$view liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} continue
  set name [get_name $port]
  set range ""
  if {[$port is_bus]} {
    set bits {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> bit
      lappend bits $bit
    }
    $members finish
    set range "\[[lindex $bits 0]:[lindex $bits end]\] "
  }
  lappend names $name
  lappend declarations "  [get_property $port direction] $range$name;"
  lappend connections ".$name\($name\)"
}
$ports finish
set wrapper [file join $out_dir wrapper.v]
set channel [open $wrapper w]
puts $channel "// Written by scripts/compare_liberty.tcl from $liberty"
puts $channel "module ${design_name}_wrapper ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design_name u_view ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${design_name}_wrapper

# CONSTRAINTS
# The wrapper holds no register, so the constraints are read as before the tree, with budgets from the ideal edge,
# and without the flow's allowance for an unbuilt tree. The view's arcs run from its clock pins, so the budgets are
# then moved to the reference register's clock arrival on the layout, late for setup and early for hold.
unset -nocomplain pre_tree_setup_allowance
set clock_tree_built 0

# A bound from a port to registers inside the block matches nothing in the wrapper, so it is kept aside here.
set inner_bounds {}
proc keep_inner_bound {command operation} {
  set delay ""
  set flags {}
  set from {}
  set to none
  set through {}
  for {set index 1} {$index < [llength $command]} {incr index} {
    set word [lindex $command $index]
    switch -- $word {
      -from { set from [lindex $command [incr index]] }
      -to { set to [lindex $command [incr index]] }
      -through { lappend through [lindex $command [incr index]] }
      -comment { incr index }
      default {
        if {[string match -* $word]} { lappend flags $word } else { set delay $word }
      }
    }
  }
  if {[llength $from] && $to eq "" && ![llength $through] && [lsearch -not -glob $from *_p_Port] < 0} {
    lappend ::inner_bounds [list $delay $flags $from]
  }
}
trace add execution set_max_delay enter keep_inner_bound
read_sdc $constraints
trace remove execution set_max_delay enter keep_inner_bound

# With ideal clocks the timer would move the view's checks and outputs by its clock tree arcs ("macro clock tree
# delay"), which the arcs already hold. The models were written with the clocks propagated.
set_propagated_clock [all_clocks]

source $::env(LIBCMP_LAYOUT)
set references [dict get $layout references]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  if {![dict exists $references $clock]} {
    puts "FAIL $corner: the layout gave no reference register for $clock"
    exit 1
  }
}

# Inputs arrive later by the reference arrival, and outputs are required later by it. The delays are set again
# without -add_delay, which would keep the wider of the old and new delays.
write_sdc [file join $out_dir view_ideal.sdc]
set channel [open [file join $out_dir view_ideal.sdc]]
set port_delays [split [read $channel] \n]
close $channel
foreach line $port_delays {
  if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] (.*)\[get_ports \{([^\}]+)\}\]$} \
          $line -> direction delay clock flags port]} continue
  set sides {}
  foreach side {min max} {
    if {"-$side" in $flags} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {min max}
  }
  set flags [lsearch -all -inline -not -regexp $flags {^-(min|max|add_delay)$}]
  foreach side $sides {
    set arrival [dict get $references $clock [expr {$side eq "max" ? "late" : "early"}]]
    set moved [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
    set_${direction}_delay $moved -clock [get_clocks $clock] -$side {*}$flags [get_ports $port]
  }
}

# The reset bounds take no clock latency, but they end at the view's reset pins, whose setup arcs already take off
# the synchronizer's early clock arrival. Each bound is cut by the reference register's early arrival for the clock
# of the arc, so what is left is the synchronizer's skew to that register.
foreach bound $inner_bounds {
  lassign $bound delay flags from
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set_max_delay [expr {$delay - [dict get $references $clock early]}] {*}$flags -from $from -to [get_clocks $clock]
  }
}
write_sdc [file join $out_dir view.sdc]

# COMPARISON
set tolerance $::env(LIBCMP_TOLERANCE_PS)
set view_slacks [group_slacks $port_groups]
write_dict [file join $out_dir view.tcl] view $view_slacks
set layout_slacks [dict get $layout slacks]

proc cell {pair} {
  expr {[llength $pair] ? [format %.1f [lindex $pair 0]] : "none"}
}

set failures {}
set notes {}
set rows [list [format "%-9s %-6s %9s %9s %9s  %-22s %s" group check view layout diff "view port" "layout port"]]
dict for {group spec} $port_groups {
  foreach check {setup hold} {
    set from_view [dict get $view_slacks $group $check]
    set from_layout [dict get $layout_slacks $group $check]
    set difference ""
    if {[llength $from_view] && [llength $from_layout]} {
      set difference [format %.1f [expr {[lindex $from_view 0] - [lindex $from_layout 0]}]]
      # Only an optimistic view fails: a chip timed by it would miss what the layout gives. A pessimistic one is noted.
      if {$difference > $tolerance} {
        lappend failures "FAIL $corner $group $check: the view gives [cell $from_view] ps and the layout\
          [cell $from_layout] ps, $difference ps better, over $tolerance ps"
      } elseif {$difference < -$tolerance} {
        lappend notes "note: $corner $group $check: the view gives [cell $from_view] ps and the layout\
          [cell $from_layout] ps, [expr {-$difference}] ps worse"
      }
    } elseif {[llength $from_view] || [llength $from_layout] || $check eq "setup"} {
      lappend failures "FAIL $corner $group $check: timed in the view [cell $from_view], in the layout [cell $from_layout]"
    }
    lappend rows [format "%-9s %-6s %9s %9s %9s  %-22s %s" $group $check [cell $from_view] [cell $from_layout] \
                    $difference [lindex $from_view 1] [lindex $from_layout 1]]
  }
}

set report [list "$corner: $liberty against the layout, port slack in ps, tolerance $tolerance ps"]
dict for {clock reference} $references {
  lappend report "  $clock budgets from [dict get $reference pin] at [format %.1f [dict get $reference early]]\
    (early) and [format %.1f [dict get $reference late]] ps (late)"
}
lappend report {*}$rows {*}$notes {*}$failures
if {[llength $failures]} {
  lappend report "liberty comparison at $corner failed"
} else {
  lappend report "liberty comparison at $corner passed"
}
set channel [open [file join $out_dir table.txt] w]
puts $channel "# Written by scripts/compare_liberty.tcl"
puts $channel [join $report \n]
close $channel
puts [join $report \n]
exit [expr {[llength $failures] > 0}]
