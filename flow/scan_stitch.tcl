source [file join [file dirname [info script]] lib stage.tcl]
source [file join [file dirname [info script]] lib clock.tcl]

open_stage 6_global_place

proc is_scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# CLOCK DOMAINS
# Each scan flop takes the domain of the clock port that its clock pin traces back to, through buffers,
# inverters and clock gates.
set domain {}
foreach port [list $core_clock_port $ring_clock_port] {
  set nets [list [[[block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        dict set domain [$inst getName] $port
      } elseif {[regexp {^(ICG|BUF|INV|CKINV|HB)} $master] && [output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
      }
    }
  }
}

# CHAIN UNITS
# A synchronizer's first stage travels with the flop it feeds, so that its output never fans out into the
# chain and never ends one.
set units {}
set taken {}
foreach inst [[block] getInsts] {
  if {![is_scan_flop $inst] || ![string match $sync_first_stage_pattern [$inst getName]]} continue
  set unit [list $inst]
  set net [[$inst findITerm QN] getNet]
  foreach hop {0 1} {
    if {$net eq "NULL"} break
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_scan_flop $load] && [[$iterm getMTerm] getName] eq "D"} {
        lappend unit $load
        set net NULL
        break
      }
      if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        set next [output_net $load]
      }
    }
    if {[llength $unit] == 2} break
    set net $next
  }
  if {[llength $unit] < 2} {
    error "synchronizer stage [$inst getName] feeds no flop"
  }
  foreach member $unit {
    dict set taken [$member getName] 1
  }
  lappend units $unit
}
foreach inst [[block] getInsts] {
  if {[is_scan_flop $inst] && ![dict exists $taken [$inst getName]]} {
    lappend units [list $inst]
  }
}

set groups [dict create $core_clock_port {} $ring_clock_port {}]
foreach unit $units {
  set name [[lindex $unit 0] getName]
  if {![dict exists $domain $name]} {
    error "scan flop $name is clocked by neither $core_clock_port nor $ring_clock_port"
  }
  foreach member $unit {
    if {[dict get $domain [$member getName]] ne [dict get $domain $name]} {
      error "synchronizer unit of $name spans two domains"
    }
  }
  dict lappend groups [dict get $domain $name] [concat [center [lindex $unit 0]] [list $unit]]
}

# PARTITION BY LOCATION
# Core units are cut into equal vertical slices, each slice into a south and a north half.
proc split_by {units index parts} {
  set sorted [lsort -real -index $index $units]
  set count [llength $sorted]
  set pieces {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend pieces [lrange $sorted [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
  }
  return $pieces
}

# Rows of units taken in alternating directions keep every hop short.
proc serpentine {units} {
  set band 5.0
  set ordered {}
  set rows {}
  foreach unit $units {
    dict lappend rows [expr {int([lindex $unit 1] / $band)}] $unit
  }
  set forward 1
  foreach row [lsort -integer [dict keys $rows]] {
    set line [lsort -real -index 0 [dict get $rows $row]]
    if {!$forward} {
      set line [lreverse $line]
    }
    lappend ordered {*}$line
    set forward [expr {!$forward}]
  }
  return $ordered
}

set chains {}
set columns [expr {$core_chains / 2}]
foreach slice [split_by [dict get $groups $core_clock_port] 0 $columns] {
  foreach half [split_by $slice 1 2] {
    lappend chains [serpentine $half]
  }
}
lappend chains [serpentine [dict get $groups $ring_clock_port]]
if {[llength $chains] != $ring_chain + 1} {
  error "built [llength $chains] chains, expected [expr {$ring_chain + 1}]"
}

# STITCH
proc port_net {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc flop_output {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [block] "[$inst getName]_scan"]
  }
  return [$iterm getNet]
}

set index 0
foreach chain $chains {
  set previous [port_net "$scan_in_port\[$index\]"]
  set last NULL
  foreach entry $chain {
    foreach inst [lindex $entry 2] {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [flop_output $inst]
      set last $inst
    }
  }
  if {[string match $sync_first_stage_pattern [$last getName]]} {
    error "chain $index ends on synchronizer stage [$last getName]"
  }

  # The scan output was tied low until now, through the tie cell and any port buffer. Each cell that is left
  # driving nothing goes, back to the tie cell, and so do the nets left empty.
  set out [[block] findBTerm "$scan_out_port\[$index\]"]
  set tied [$out getNet]
  if {$tied ne "NULL"} {
    $out disconnect
  }
  while {$tied ne "NULL"} {
    set loads 0
    set driver NULL
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$tied getBTerms]] > 0} break
    set next NULL
    if {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {$master ne $tie_low_cell && ![is_passing_cell $driver]} break
      if {$master ne $tie_low_cell} {
        set next [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $tied
    set tied $next
  }
  $out connect $previous
  puts [format "chain %2d: %5d flops, ends on %s" $index [llength [concat {*}[lmap entry $chain {lindex $entry 2}]]] [$last getName]]
  incr index
}

# SCAN ENABLE TREE
# Loads are cut by location into groups of at most the fanout, each driven by a buffer at its centre, and
# the buffers are grouped again until the port drives few enough.
set enable_net [[[block] findBTerm $scan_enable_port] getNet]
set buffer_master [[ord::get_db] findMaster $scan_enable_buffer]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [concat [center [$iterm getInst]] [list $iterm]]
  }
}

proc cut_groups {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [cut_groups [lrange $sorted 0 $half-1] $size] [cut_groups [lrange $sorted $half end] $size]]
}

set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
  set next {}
  set group_index 0
  foreach group [cut_groups $loads $scan_enable_fanout] {
    set name "scan_enable_buffer_${level}_$group_index"
    set net [odb::dbNet_create [block] "scan_enable_${level}_$group_index"]
    set buffer [odb::dbInst_create [block] $buffer_master $name]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    lappend next [list $x $y [$buffer findITerm A]]
    incr group_index
    incr buffers
  }
  set loads $next
  incr level
}
puts "scan enable tree: $buffers buffers in $level levels"

global_connect
close_stage 7_scan_stitch
