source [file join [file dirname [info script]] lib stage.tcl]

open_stage 1_floorplan

# MACROS BY MASTER
lassign [find_macros] banks peer_table

# GRID
# Macro origins sit on the M4 pitch so that their edge pins land on tracks. Neighbouring macros keep a gap,
# because their obstructions closer than the spacing rule count as violations.
set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_bottom [microns [$core yMin]]
set pin_pitch 0.048
set site_width 0.054
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
set regfile [[ord::get_db] findMaster $regfile_master]
set macro_width [microns [$regfile getWidth]]
set macro_height [microns [$regfile getHeight]]
set macro_span [expr {ceil(($macro_width + $macro_spacing) / $site_width - 1e-6) * $site_width}]
set stack_pitch [expr {ceil(($macro_height + $macro_spacing) / $pin_pitch - 1e-6) * $pin_pitch}]
set stack_top [snap $core_top $pin_pitch]
set column_pitch [expr {($core_right - $core_left - $ring_strip_width) / $bank_count}]

proc place_stack {roles instances x orientation} {
  set y $::stack_top
  foreach role $roles {
    set y [expr {$y - $::stack_pitch}]
    place_macro -macro_name [[dict get $instances $role] getName] \
      -location [list $x [snap $y $::pin_pitch]] -orientation $orientation
  }
}

# BANK COLUMNS
# The west stack is mirrored so that both stacks face the channel between them.
set pocket {}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  set roles [dict get $banks $bank]
  set west_x [snap [expr {$core_left + $ring_strip_width + $bank * $column_pitch}] $site_width]
  set east_x [expr {[snap [expr {$core_left + $ring_strip_width + ($bank + 1) * $column_pitch}] $site_width] - $macro_span}]
  if {$bank in $two_stack_west_banks} {
    place_stack $two_stack $roles $west_x MY
    place_stack $three_stack $roles $east_x R0
    set two_stack_x $west_x
  } else {
    place_stack $three_stack $roles $west_x MY
    place_stack $two_stack $roles $east_x R0
    set two_stack_x $east_x
  }
  if {$bank in $peer_table_banks} {
    lappend pocket $two_stack_x
  }
  puts [format "bank %d columns at %.3f and %.3f, channel %.3f um" $bank $west_x $east_x \
    [expr {$east_x - $west_x - $macro_width}]]
}

# PEER TABLE
# It fills the pocket under the two middle two-stacks, pins west toward that bank's channel.
set pocket_left [tcl::mathfunc::min {*}$pocket]
set peer_top [expr {$stack_top - [llength $two_stack] * $stack_pitch}]
set peer_height [microns [[$peer_table getMaster] getHeight]]
place_macro -macro_name [$peer_table getName] \
  -location [list $pocket_left [snap [expr {$peer_top - $peer_height}] $pin_pitch]] -orientation R0

foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# GAPS BETWEEN MACROS
# Neighbouring macros stand less than a wire apart. The router's wires in those slivers broke corner, end-of-line and
# cut spacing rules at the macros' edges (runs/r10), so the slivers are closed to routing on the layers that the
# macros themselves obstruct. Each closed strip runs a little past its ends to cover the corners where four macros meet.
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set tech [[ord::get_db] getTech]
set sliver [dbu 1.0]
set overhang [dbu 0.2]
set closed 0
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    set strips {}
    set low [tcl::mathfunc::max [$a yMin] [$b yMin]]
    set high [tcl::mathfunc::min [$a yMax] [$b yMax]]
    set gap [expr {[$b xMin] - [$a xMax]}]
    if {$gap > 0 && $gap < $sliver && $high > $low} {
      lappend strips [list [$a xMax] [expr {$low - $overhang}] [$b xMin] [expr {$high + $overhang}]]
    }
    set low [tcl::mathfunc::max [$a xMin] [$b xMin]]
    set high [tcl::mathfunc::min [$a xMax] [$b xMax]]
    set gap [expr {[$b yMin] - [$a yMax]}]
    if {$gap > 0 && $gap < $sliver && $high > $low} {
      lappend strips [list [expr {$low - $overhang}] [$a yMax] [expr {$high + $overhang}] [$b yMin]]
    }
    foreach strip $strips {
      foreach layer $macro_obstruction_layers {
        odb::dbObstruction_create [block] [$tech findLayer $layer] {*}$strip
      }
      incr closed
    }
  }
}
puts "closed $closed slivers between macros to routing"

# Every macro must clear the south band.
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock] && [microns [[$inst getBBox] yMin]] < $core_bottom + $band_height} {
    error "[$inst getName] reaches into the south band"
  }
}

close_stage 2_macros
