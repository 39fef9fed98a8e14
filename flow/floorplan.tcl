source [file join [file dirname [info script]] lib stage.tcl]

set_thread_count $threads
read_technology
read_verilog $netlist_file
link_design $design_name
read_constraints

# CELL AREA AFTER SCAN
set cell_area 0.0
set macro_area 0.0
set swap_gain {}
foreach {flop scan_flop} $scan_swap_map {
  set flop_master [[ord::get_db] findMaster ${flop}_ASAP7_75t_L]
  set scan_master [[ord::get_db] findMaster ${scan_flop}_ASAP7_75t_L]
  dict set swap_gain $flop [expr {[microns [expr {[$scan_master getWidth] - [$flop_master getWidth]}]] \
    * [microns [$scan_master getHeight]]}]
}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  regsub {_ASAP7_75t_.*$} [$master getName] {} base
  if {[dict exists $swap_gain $base]} {
    set cell_area [expr {$cell_area + [dict get $swap_gain $base]}]
  }
}
puts [format "cell area after scan %.0f um2, macro area %.0f um2" $cell_area $macro_area]

# OUTLINE
foreach library [[ord::get_db] getLibs] {
  if {[set site [$library findSite $site_name]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
if {[llength $die_size] == 2} {
  lassign $die_size die_width die_height
} else {
  set core_height [expr {sqrt(($cell_area + $macro_area) / $utilization / $aspect_ratio)}]
  set core_width [expr {$aspect_ratio * $core_height}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
}
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# The south edge must hold every store and egress pin at the minimum pitch.
set south_pins 0
foreach group $south_groups {
  incr south_pins [llength [get_ports $group]]
}
if {$south_pins * $min_south_pin_pitch > $core_width} {
  error "south edge of $core_width um cannot hold $south_pins pins"
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_file

close_stage 1_floorplan
