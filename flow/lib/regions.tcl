# Bank macros by bank index and role, and the peer table
proc find_macros {} {
  set banks {}
  set peer_table {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $::peer_table_master} {
      lappend peer_table $inst
    } elseif {$master eq $::regfile_master} {
      if {![regexp {g_bank\W*(\d+)\W.*u_(payload_\d|bitmap)\W} $name -> bank role]} {
        error "register file $name belongs to no bank"
      }
      dict set banks $bank $role $inst
    }
  }
  if {[llength $peer_table] != 1 || [dict size $banks] != $::bank_count} {
    error "expected one peer table and $::bank_count banks, found [llength $peer_table] and [dict size $banks]"
  }
  return [list $banks [lindex $peer_table 0]]
}

# Band, ring strip, each bank channel and its mouth, as {name x0 y0 x1 y1} in microns
proc floorplan_regions {} {
  lassign [find_macros] banks
  set core [[block] getCoreArea]
  set left [microns [$core xMin]]
  set right [microns [$core xMax]]
  set bottom [microns [$core yMin]]
  set top [microns [$core yMax]]
  set band_top [expr {$bottom + $::band_height}]
  set regions [list [list band $left $bottom $right $band_top]]
  set field_bottom $top
  foreach bank [lsort -integer [dict keys $banks]] {
    set xs {}
    dict for {role inst} [dict get $banks $bank] {
      set box [$inst getBBox]
      lappend xs [list [microns [$box xMin]] [microns [$box xMax]]]
      set field_bottom [tcl::mathfunc::min $field_bottom [microns [$box yMin]]]
    }
    set xs [lsort -real -index 0 $xs]
    set channel_left [lindex $xs 0 1]
    set channel_right [lindex $xs end 0]
    if {$bank == 0} {
      lappend regions [list ring $left $band_top [lindex $xs 0 0] $top]
    }
    dict set channels $bank [list $channel_left $channel_right]
  }
  foreach bank [lsort -integer [dict keys $channels]] {
    lassign [dict get $channels $bank] channel_left channel_right
    lappend regions [list channel_$bank $channel_left $band_top $channel_right $top]
    lappend regions [list mouth_$bank $channel_left [expr {$field_bottom - 10.0}] $channel_right [expr {$field_bottom + 5.0}]]
  }
  return $regions
}

# Cell utilization of each region, macros taken out of its area
proc region_utilization {} {
  set regions [floorplan_regions]
  set result {}
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set blocked 0.0
    set used 0.0
    foreach inst [[block] getInsts] {
      set box [$inst getBBox]
      set ix0 [tcl::mathfunc::max $x0 [microns [$box xMin]]]
      set iy0 [tcl::mathfunc::max $y0 [microns [$box yMin]]]
      set ix1 [tcl::mathfunc::min $x1 [microns [$box xMax]]]
      set iy1 [tcl::mathfunc::min $y1 [microns [$box yMax]]]
      if {$ix1 <= $ix0 || $iy1 <= $iy0} continue
      set area [expr {($ix1 - $ix0) * ($iy1 - $iy0)}]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        set blocked [expr {$blocked + $area}]
      } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP}} {
        set used [expr {$used + $area}]
      }
    }
    set free [expr {($x1 - $x0) * ($y1 - $y0) - $blocked}]
    dict set result $name [format %.1f [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]]
  }
  return $result
}

proc report_regions {stage {overflow {}}} {
  set channel [open [file join $::flow_dir reports ${stage}_regions.txt] w]
  puts $channel [format "%-12s %10s  %s" region util_pct overflow]
  dict for {name utilization} [region_utilization] {
    set layers {}
    if {[dict exists $overflow $name]} {
      set layers [dict get $overflow $name]
    }
    puts $channel [format "%-12s %10s  %s" $name $utilization $layers]
  }
  close $channel
  puts [read [set channel [open [file join $::flow_dir reports ${stage}_regions.txt]]]]
  close $channel
}

# Gcell edges over capacity, from the router's congestion report, as {direction x y excess}. The report
# names no layer, so overflow is kept by direction.
proc congestion_edges {file} {
  set edges {}
  if {![file exists $file]} {
    return $edges
  }
  set channel [open $file]
  set direction {}
  set excess 0
  while {[gets $channel line] >= 0} {
    if {[regexp {violation type: (\w+) congestion} $line -> direction]} continue
    if {[regexp {congestion:(\d+)} $line -> excess]} continue
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend edges [list [string tolower $direction] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $excess]
    }
  }
  close $channel
  return $edges
}

proc overflow_text {edges} {
  set sums {horizontal 0 vertical 0}
  foreach edge $edges {
    dict incr sums [lindex $edge 0] [lindex $edge 3]
  }
  return "[llength $edges] edges, excess H [dict get $sums horizontal] V [dict get $sums vertical]"
}

proc overflow_summary {file} {
  return [overflow_text [congestion_edges $file]]
}

proc overflow_by_region {file} {
  set edges [congestion_edges $file]
  set result {}
  foreach region [floorplan_regions] {
    lassign $region name x0 y0 x1 y1
    set inside {}
    foreach edge $edges {
      lassign $edge direction x y
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend inside $edge
      }
    }
    dict set result $name [overflow_text $inside]
  }
  return $result
}

# PLACEMENT REGIONS
# Each bank's named cells (registers and clock gates) go into a region over its own channel, from the band to the
# top of the core. Returns the cells.
proc create_bank_regions {} {
  set boxes {}
  foreach region [floorplan_regions] {
    lassign $region name x0 y0 x1 y1
    if {[regexp {^channel_(\d+)$} $name -> bank]} {
      dict set boxes $bank [list $x0 $y0 $x1 $y1]
    }
  }
  set groups {}
  dict for {bank box} $boxes {
    set region [odb::dbRegion_create [block] bank_$bank]
    $region setRegionType INCLUSIVE
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    dict set groups $bank [odb::dbGroup_create $region bank_$bank]
  }
  set members {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {![regexp {^g_bank\W*(\d+)\W} [$inst getName] -> bank] || ![dict exists $groups $bank]} continue
    [dict get $groups $bank] addInst $inst
    lappend members $inst
  }
  return $members
}

# The regions and their groups go, and their members stay where they stand.
proc remove_bank_regions {} {
  foreach group [[block] getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [[block] getRegions] {
    odb::dbRegion_destroy $region
  }
}
