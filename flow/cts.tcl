source [file join [file dirname [info script]] lib stage.tcl]
source [file join [file dirname [info script]] lib clock.tcl]
source [file join [file dirname [info script]] lib hold.tcl]

open_stage 8_place
estimate_parasitics -placement

# MACRO CLOCK GATES OFF THE TREE
# Every macro clock pin has a clock gate of its own. The gates are taken off the tree before it is built and hung on it
# afterwards, a few levels above the leaves, so that the macros see the clock ahead of the registers that feed them
# and their inputs need no hold buffers.
set macro_gates {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pin_names} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "macro clock pin $pin is not connected"
    }
    set gate [driver_inst $net]
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "macro clock pin $pin is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2} {
      error "the clock gate of macro clock pin $pin drives other pins too"
    }
    lappend macro_gates [list $gate $iterm]
    $net setSigType CLOCK
    [$gate findITerm CLK] disconnect
  }
}
puts "took [llength $macro_gates] macro clock gates off the tree"

# TREE
# The tree builder starts at the clk pin on the west edge and builds one balanced tree, with the branches behind the
# clock gates balanced against the rest. A hand-built trunk to a hub in the middle, with the builder below the hub,
# left the hub driving the whole top level and gave 1.1 ns of latency at global routing (runs/r03, r04).
set cts_options {}
hook cts_options
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_buffer -sink_clustering_size $sink_cluster_size \
  -max_skew $clock_max_skew -apply_ndr root_only {*}$cts_options
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# MACRO CLOCK GATES ON THE TREE
# Each gate is placed beside its pin, because a macro clock pin loads a net as much as fifty registers. The registers
# that feed a macro's inputs sit behind their own clock gate (the bank's write registers) or on branches far from the
# macro, and the tree builder lets such branches see the clock up to 30 ps (FF) ahead of the leaves near the macro. A gate
# hung by the nearest leaf therefore saw the clock after the registers that feed it, and about 2,000 macro inputs went
# to hold repair at the tree stage (r20b, r20c). The gate's clock input now hangs on the free tree where the clock path
# of the nearest feeding register leaves it, one level higher at a time while its pin sees the clock less early than
# the target at either corner, counted from the earliest register that feeds it, and at the level that came nearest
# to the target if none reaches it.
# Buffers and inverters of one clock's tree ahead of its clock gates
proc tree_cells {port} {
  set cells {}
  set nets [list [[[block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_passing_cell $inst] && ![dict exists $cells [$inst getName]]} {
        dict set cells [$inst getName] 1
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $cells
}

# Registers that drive a macro's inputs through logic alone. A register file's write pins start with w and its read
# pins with r, like the clock pins that time them; a single-port macro's inputs all belong to its one clock.
proc feeding_registers {pin} {
  set clock_name [[$pin getMTerm] getName]
  set front {}
  foreach iterm [[$pin getInst] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $name in $::macro_clock_pin_names} continue
    if {$clock_name eq "clk" || [string index $name 0] eq [string index $clock_name 0]} {
      lappend front $iterm
    }
  }
  set found {}
  set seen {}
  for {set depth 0} {$depth < 10 && [llength $front]} {incr depth} {
    set next {}
    foreach iterm $front {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set driver [driver_inst $net]
      if {$driver eq "NULL" || [dict exists $seen [$driver getName]]} continue
      dict set seen [$driver getName] 1
      set master [$driver getMaster]
      if {[$master isBlock]} continue
      if {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
        lappend found $driver
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend next $input
        }
      }
    }
    set front $next
  }
  return $found
}

# One register for each clock net among them, since registers on one net see the same edge within a few ps
proc clock_representatives {registers} {
  set representatives {}
  foreach register $registers {
    set net [[$register findITerm CLK] getNet]
    if {$net ne "NULL" && ![dict exists $representatives [$net getName]]} {
      dict set representatives [$net getName] $register
    }
  }
  return [dict values $representatives]
}

proc feeding_arrival {representatives corner} {
  set times {}
  foreach register $representatives {
    set time [clock_arrival "[$register getName]/CLK" $corner $::core_clock_port]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

# The cell of the free tree where a register's clock path leaves it, back through buffers and clock gates
proc tree_source {register tree} {
  set net [[$register findITerm CLK] getNet]
  while {$net ne "NULL" && [set driver [driver_inst $net]] ne "NULL"} {
    if {[dict exists $tree [$driver getName]]} {
      return $driver
    }
    if {[is_passing_cell $driver]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      break
    }
  }
  return NULL
}

proc nearest_inst {insts x y} {
  set best {}
  foreach inst $insts {
    lassign [center $inst] bx by
    lappend best [list [expr {abs($bx - $x) + abs($by - $y)}] $inst]
  }
  return [lindex [lsort -real -index 0 $best] 0 1]
}

set tree [tree_cells $core_clock_port]
set offsets {}
foreach entry $macro_gates {
  lassign $entry gate pin
  set macro [$pin getInst]
  set pin_name "[$macro getName]/[[$pin getMTerm] getName]"
  set pin_box [[lindex [[$pin getMTerm] getMPins] 0] getBBox]
  set box [$macro getBBox]
  set pin_y [microns [expr {[$box yMin] + ([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set pin_x [expr {[$macro getOrient] eq "MY" ? [microns [$box xMax]] + 1.0 : [microns [$box xMin]] - 1.0}]
  $gate setLocation [dbu $pin_x] [dbu $pin_y]
  $gate setPlacementStatus PLACED
  set input [$gate findITerm CLK]
  set registers [feeding_registers $pin]
  set representatives [clock_representatives $registers]
  if {![llength $representatives]} {
    error "no register was found that feeds the pins timed by $pin_name"
  }
  set source [tree_source [nearest_inst $registers $pin_x $pin_y] $tree]
  if {$source eq "NULL"} {
    error "the clock path of the registers that feed $pin_name does not leave the free tree"
  }
  set best {}
  for {set level 0} {$level <= $macro_clock_climb} {incr level} {
    if {$level > 0} {
      set above [driver_inst [[$source findITerm A] getNet]]
      if {$above eq "NULL" || ![dict exists $tree [$above getName]]} break
      set source $above
    }
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [[$source findITerm Y] getNet]
    estimate_parasitics -placement
    set early [dict create level $level]
    set margin {}
    dict for {corner target} $macro_clock_early {
      set time [expr {[feeding_arrival $representatives $corner] - [clock_arrival $pin_name $corner $core_clock_port]}]
      dict set early $corner $time
      lappend margin [expr {$time - $target}]
    }
    set margin [tcl::mathfunc::min {*}$margin]
    if {$best eq "" || $margin > [lindex $best 0]} {
      set best [list $margin $source $early]
    }
    if {$margin >= 0} break
  }

  # A higher branch can come later at a far macro, so the best level seen is kept.
  lassign $best margin source early
  if {[$input getNet] ne [[$source findITerm Y] getNet]} {
    $input disconnect
    $input connect [[$source findITerm Y] getNet]
  }
  dict set offsets $pin_name $early
}
detailed_placement

# SCAN ORDER BY CLOCK LEAF
# Within each chain, flops on one leaf buffer of the tree now follow each other, so that most hops see neither
# skew nor the derate of unshared clock paths and need no hold buffers. A chain keeps its flops, its ports and
# each synchronizer pair, and its groups keep the order of the stitch.
proc scan_successor {net path} {
  upvar $path passed
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[is_passing_cell $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend passed $inst
      set found [scan_successor [[$inst findITerm Y] getNet] passed]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# Loads of a net: input pins and output ports
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The element at the end of a chain that leads to its scan output: the port itself or its port buffer. The walk
# back passes buffers alone, because the input of an inverter carries the last flop's output inverted, and stops at a
# net with other loads, such as a buffer that also feeds the last flop's functional loads, whose input must stay on
# that flop.
proc chain_tail {port} {
  set sink [[block] findBTerm $port]
  set net [$sink getNet]
  while {[set driver [driver_inst $net]] ne "NULL" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]
         && [load_count $net] == 1} {
    set sink [$driver findITerm A]
    set net [$sink getNet]
  }
  return $sink
}

# Buffers and inverters left driving nothing after a chain's end moved, back to the first cell that still has a load
set removed {}
proc remove_dangling {net} {
  while {$net ne "NULL" && [load_count $net] == 0 && [llength [$net getBTerms]] == 0} {
    set driver [driver_inst $net]
    if {$driver eq "NULL" || ![is_passing_cell $driver]} break
    set next [[$driver findITerm A] getNet]
    dict set ::removed $driver 1
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set passed {}
set reordered 0
for {set index 0} {$index <= $ring_chain} {incr index} {
  set flops {}
  set net [[[block] findBTerm "$scan_in_port\[$index\]"] getNet]
  while {[set flop [scan_successor $net passed]] ne "NULL"} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  set groups {}
  for {set position 0} {$position < [llength $flops]} {incr position} {
    set flop [lindex $flops $position]
    set unit [list $flop]
    if {[string match $sync_first_stage_pattern [$flop getName]]} {
      lappend unit [lindex $flops [incr position]]
    }
    set leaf [driver_inst [[$flop findITerm CLK] getNet]]
    dict lappend groups [expr {$leaf eq "NULL" ? "" : [$leaf getName]}] {*}$unit
  }
  set tail [chain_tail "$scan_out_port\[$index\]"]
  set previous [[[lindex $flops 0] findITerm SI] getNet]
  dict for {leaf members} $groups {
    foreach flop $members {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
  }
  set old_end [$tail getNet]
  $tail disconnect
  $tail connect $previous
  remove_dangling $old_end
  incr reordered [llength $flops]
}
foreach inst [lreverse $passed] {
  if {[dict exists $removed $inst]} continue
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
puts "reordered $reordered scan flops by clock leaf"
set scan_flops 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
if {$reordered != $scan_flops} {
  error "the scan reorder walked $reordered of $scan_flops scan flops: a chain holds a cell that it cannot pass"
}

# TIMING REPAIR ON THE BUILT TREE
# Port budgets count from the mean arrival at the registers, so the constraints are read again now.
estimate_parasitics -placement
choose_port_reference
repair_timing -setup -setup_margin $setup_margin
set before [lmap inst [[block] getInsts] {$inst getName}]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
choose_port_reference

# HOLD BUFFERS
set known {}
foreach name $before {
  dict set known $name 1
}
set hold [write_hold_report [file join $flow_dir reports 9_cts_hold.txt] $known]

# CLOCK REPORT
set channel [open [file join $flow_dir reports 9_cts_clock.txt] w]
puts $channel "hold buffers by endpoint group: [dict get $hold groups]"
puts $channel "\nmacro clock pins behind their gates, ps ahead of the earliest register that feeds them:"
dict for {macro early} $offsets {
  set level [dict get $early level]
  set times [dict remove $early level]
  puts $channel [format "  %-50s level %d, %s" $macro $level [join [lmap {corner time} $times {format "%s %.1f" $corner $time}] ", "]]
}
puts $channel "\nport registers against the mean register arrival, ps:"
dict for {corner groups} [port_register_skew $south_groups $core_clock_port 20] {
  dict for {group text} $groups {
    puts $channel [format "  %-5s %-8s %s" $corner $group $text]
  }
}
close $channel
puts [read [set channel [open [file join $flow_dir reports 9_cts_clock.txt]]]]
close $channel

close_stage 9_cts
