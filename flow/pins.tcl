source [file join [file dirname [info script]] lib stage.tcl]

open_stage 3_pdn

set core [[block] getCoreArea]
set die [[block] getDieArea]

# PORT GROUPS
# Buses follow the interface's field order and run in ascending bit order.
proc field_rank {base} {
  set field [lindex [split $base _] end]
  set rank [lsearch -exact $::port_field_order $field]
  return [expr {$rank < 0 ? [llength $::port_field_order] : $rank}]
}

proc ordered_ports {pattern} {
  set bases {}
  set bits {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set base $name
      set bit 0
    }
    if {$base ni $bases} {
      lappend bases $base
    }
    dict lappend bits $base [list $bit $name]
  }
  set ports {}
  foreach base [lsort -command {apply {{a b} {
      set order [expr {[field_rank $a] - [field_rank $b]}]
      expr {$order != 0 ? $order : [string compare $a $b]}
    }}} $bases] {
    foreach entry [lsort -integer -index 0 [dict get $bits $base]] {
      lappend ports [lindex $entry 1]
    }
  }
  return $ports
}

# STRAP CLEARANCE
# Pins stay off the tracks that supply straps of their own layer take at the die edge.
proc strap_spans {layer axis} {
  set core [[block] getCoreArea]
  set reach [dbu 2.0]
  set spans {}
  foreach net {VDD VSS} {
    foreach swire [[[block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {$axis eq "x" && [$box yMin] > [$core yMin] + $reach} continue
        if {$axis eq "y" && [$box xMin] > [$core xMin] + $reach} continue
        if {$axis eq "x"} {
          lappend spans [list [microns [$box xMin]] [microns [$box xMax]]]
        } else {
          lappend spans [list [microns [$box yMin]] [microns [$box yMax]]]
        }
      }
    }
  }
  return $spans
}

proc track_grid {layer axis} {
  set grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$axis eq "x"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set step [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set step [lindex [$grid getGridPatternY 0] 2]
  }
  return [list [microns $origin] [microns $step]]
}

proc layer_width {layer} {
  return [microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
}

# Ports spread evenly over the part of the span that no strap of either layer takes, layers alternating
# along the whole edge, order kept.
proc place_edge_pins {ports layers axis start end {first_layer 0}} {
  set blocked {}
  foreach layer $layers {
    set half [expr {[layer_width $layer] / 2 + $::pin_strap_clearance}]
    foreach span [strap_spans $layer $axis] {
      lappend blocked [list [expr {[lindex $span 0] - $half}] [expr {[lindex $span 1] + $half}]]
    }
  }
  set free {}
  set position $start
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span low high
    if {$high <= $position || $low >= $end} continue
    if {$low > $position} {
      lappend free [list $position $low]
    }
    set position [tcl::mathfunc::max $position $high]
  }
  if {$position < $end} {
    lappend free [list $position $end]
  }
  set usable 0.0
  foreach span $free {
    set usable [expr {$usable + [lindex $span 1] - [lindex $span 0]}]
  }

  set count [llength $ports]
  set last -1e9
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr {($index + $first_layer) % [llength $layers]}]]
    lassign [track_grid $layer $axis] origin step
    set distance [expr {($index + 0.5) * $usable / $count}]
    set position {}
    foreach span $free {
      lassign $span low high
      if {$distance > $high - $low} {
        set distance [expr {$distance - ($high - $low)}]
        continue
      }
      set target [tcl::mathfunc::max [expr {$low + $distance}] [expr {$last + $step / 2}]]
      set position [expr {$origin + ceil(($target - $origin) / $step - 1e-6) * $step}]
      if {$position <= $high} break
      set distance 0.0
      set position {}
    }
    if {$position eq ""} {
      error "no track left for $port on $layer"
    }
    set width [layer_width $layer]
    if {$axis eq "x"} {
      place_pin -pin_name $port -layer $layer -location [list $position [expr {$::pin_depth / 2}]] \
        -pin_size [list $width $::pin_depth] -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $layer -location [list [expr {$::pin_depth / 2}] $position] \
        -pin_size [list $::pin_depth $width] -force_to_die_boundary
    }
    set last $position
    incr index
  }
}

# SOUTH EDGE
# Store port A, egress and store port B share the edge in proportion to their pin counts.
set south {}
foreach group $south_groups {
  lappend south [ordered_ports $group]
}
set south_count [llength [concat {*}$south]]
set start [microns [$core xMin]]
set span [expr {[microns [$core xMax]] - $start}]
set placed 0
foreach ports $south {
  set end [expr {$start + $span * [llength $ports] / $south_count}]
  place_edge_pins $ports $south_layers x $start $end $placed
  set start $end
  incr placed [llength $ports]
}

# WEST EDGE
# Scan pins below the clock pins, ring pins above them, by the ring's strip in the field.
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set middle [expr {([microns [$die yMin]] + [microns [$die yMax]]) / 2}]
set clock_ports [concat [ordered_ports rst_n] [ordered_ports clk] [ordered_ports ring_rst_n] [ordered_ports ring_clk]]
set scan_ports [ordered_ports scan_*]
set ring_ports [lsearch -all -inline -not -regexp [ordered_ports ring_*] {^ring_(clk|rst_n)$}]
place_edge_pins $scan_ports $west_layers y $core_bottom [expr {$middle - 4.0}]
place_edge_pins $clock_ports $west_layers y [expr {$middle - 2.0}] [expr {$middle + 2.0}]
place_edge_pins $ring_ports $west_layers y [expr {$middle + 4.0}] $core_top

# Every port must have a place.
foreach bterm [[block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [[$bterm getNet] getSigType] eq "SIGNAL"} {
    error "port [$bterm getName] has no pin"
  }
}

close_stage 4_pins
