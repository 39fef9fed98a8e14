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
set hung {}
set macro_feeders {}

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

proc drives_registers {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm CLK] ne "NULL"
        && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Cells of the free tree, nearest a point first
proc cells_by_distance {tree x y} {
  set found {}
  foreach name [dict keys $tree] {
    set inst [[block] findInst $name]
    lassign [center $inst] cx cy
    lappend found [list [expr {abs($cx - $x) + abs($cy - $y)}] $inst]
  }
  return [lmap entry [lsort -real -index 0 $found] {lindex $entry 1}]
}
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

  # A higher branch can come later at a far macro, where its wire runs far and feeds other gates too: in r20 and r21a,
  # 29 read clocks and two write clocks climbed to one buffer whose net spanned banks 5 to 7, and their gates saw the
  # clock up to 46 ps (FF) after that buffer's output. A write clock still short of the target therefore tries the
  # cells of the tree nearest its gate that drive no register, whose output is early enough by the gate's own delay,
  # nearest first, and keeps the best place seen. Read clocks stay where the climb left them: their earliest feeding
  # register is the egress grant register in the south band, whose paths run to the bank's read controls, and before
  # hold repair no read input missed hold at either corner in r21a (plan, Clock and power).
  if {[lindex $best 0] < 0 && [string index [[$pin getMTerm] getName] 0] ne "r"} {
    set tried 0
    foreach candidate [cells_by_distance $tree $pin_x $pin_y] {
      if {$tried >= $macro_clock_tries} break
      set name [$candidate getName]
      if {[dict exists $hung $name] && [dict get $hung $name] >= $macro_clock_net_gates} continue
      if {[drives_registers $candidate]} continue
      set early_enough 1
      dict for {corner target} $macro_clock_early {
        set limit [expr {[feeding_arrival $representatives $corner] - $target - [dict get $macro_gate_delay $corner]}]
        set time [clock_arrival "$name/Y" $corner $core_clock_port]
        if {$time eq "" || $time > $limit} {
          set early_enough 0
          break
        }
      }
      if {!$early_enough} continue
      incr tried
      $input disconnect
      $input connect [[$candidate findITerm Y] getNet]
      estimate_parasitics -placement
      set early [dict create level "near $name"]
      set margin {}
      dict for {corner target} $macro_clock_early {
        set time [expr {[feeding_arrival $representatives $corner] - [clock_arrival $pin_name $corner $core_clock_port]}]
        dict set early $corner $time
        lappend margin [expr {$time - $target}]
      }
      set margin [tcl::mathfunc::min {*}$margin]
      if {$margin > [lindex $best 0]} {
        set best [list $margin $candidate $early]
      }
      if {$margin >= 0} break
    }
  }
  lassign $best margin source early
  dict incr hung [$source getName]
  dict set macro_feeders $pin_name $representatives
  if {[$input getNet] ne [[$source findITerm Y] getNet]} {
    $input disconnect
    $input connect [[$source findITerm Y] getNet]
  }
  dict set offsets $pin_name $early
}
detailed_placement

# PORT REGISTER BRANCHES
# Input port paths have no minimum input delay, and their hold check sets the reference register's early latency
# against the capture register's late one, so the 5% derates alone take about a tenth of the latency (40 ps at SS).
# The store ports' input registers sit behind the ingress slot gates, whose branches the tree builder left 12 to 28 ps
# (SS) behind the mean, and hold repair gave their 1,331 inputs about four buffers each (r20). The egress port's
# registers hang on 26 leaves spread from +0.8 to +24.1 ps, and the routed block put them 8 to 12 ps further out (r20:
# +33.2 ps). Each branch head (a clock gate, or else a leaf buffer) whose registers are nearly all port registers of one
# group therefore takes its clock from the place that brings its registers' mean arrival at SS nearest the group's aim,
# while every one of them stays within port_branch_window of the mean register arrival at every corner, with room for
# what routing adds. The places are the cells above its source and the cells of the tree near it that drive no
# register. Each is predicted from its output's arrival against the head's clock input, without the wire to the head,
# which comes later by up to port_branch_wire; the places predicted nearest the aim are then tried, and the best one
# measured is kept.
# The clock pins of a branch head: a clock gate's GCLK or a buffer's Y, and its clock input
proc head_pins {head} {
  if {[string match ICG* [[$head getMaster] getName]]} {
    return {CLK GCLK}
  }
  return {A Y}
}

# Register clock pins below a branch head, through the buffers and inverters of its branch
proc head_sinks {gate} {
  set pins {}
  set nets [list [[$gate findITerm [lindex [head_pins $gate] 1]] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_passing_cell $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[$inst findITerm CLK] ne "NULL"} {
        lappend pins [$inst getName]
      }
    }
  }
  return $pins
}


# Earliest, latest and mean arrival of registers about each corner's mean register arrival, and the earliest over all
# corners
proc branch_window {registers means} {
  set window {}
  set earliest {}
  dict for {corner reference} $means {
    set offsets {}
    foreach register $registers {
      set time [clock_arrival "$register/CLK" $corner $::core_clock_port]
      if {$time ne ""} {
        lappend offsets [expr {$time - $reference}]
      }
    }
    set low [tcl::mathfunc::min {*}$offsets]
    dict set window $corner [list $low [tcl::mathfunc::max {*}$offsets] [mean $offsets]]
    lappend earliest $low
  }
  return [list [tcl::mathfunc::min {*}$earliest] $window]
}

# How far a branch's mean arrival at the judging corner lies from the target, or no use if its earliest register is
# earlier than the window allows at any corner
proc branch_miss {window target} {
  dict for {corner figures} $window {
    lassign $figures low high
    if {$low < -$::port_branch_window || $high > $::port_branch_window} {
      return [expr {1e6 + max(-$low, $high)}]
    }
  }
  return [expr {abs([lindex [dict get $window $::port_branch_corner] 2] - $target)}]
}

# Places to hang a port gate: the cells above its source, and the cells of the tree near the gate that drive no register
proc port_candidates {gate source tree} {
  set found {}
  set inst $source
  for {set level 0} {$level < 4} {incr level} {
    set above [driver_inst [[$inst findITerm A] getNet]]
    if {$above eq "NULL" || ![dict exists $tree [$above getName]]} break
    lappend found $above
    set inst $above
  }
  lassign [center $gate] x y
  foreach name [dict keys $tree] {
    set cell [[block] findInst $name]
    lassign [center $cell] cx cy
    if {$cell ne $source && abs($cx - $x) + abs($cy - $y) <= $::port_branch_reach && ![drives_registers $cell]} {
      lappend found $cell
    }
  }
  return [lsort -unique $found]
}

estimate_parasitics -placement
set means {}
foreach corner [dict keys $corner_libs] {
  dict set means $corner [mean_register_arrival $core_clock_port $corner 20]
}
set port_branches {}
set group_heads {}
dict for {pattern spec} $port_branch_groups {
  set target [dict get $spec target]
  set registers [expr {[dict get $spec side] eq "capture" ? [input_registers $pattern] : [output_registers $pattern]}]
  # Each register's branch head: the clock gate above it, or else the leaf buffer that drives it
  set heads {}
  foreach name [dict keys $registers] {
    set net [[[[block] findInst $name] findITerm CLK] getNet]
    set head [driver_inst $net]
    while {$net ne "NULL" && [set driver [driver_inst $net]] ne "NULL"} {
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set head $driver
        break
      }
      if {![is_passing_cell $driver]} break
      set net [[$driver findITerm A] getNet]
    }
    if {$head ne "NULL"} {
      dict set heads [$head getName] 1
    }
  }
  foreach name [lsort [dict keys $heads]] {
    set head [[block] findInst $name]
    lassign [head_pins $head] input_pin output_pin
    set sinks [head_sinks $head]
    if {![llength $sinks]} continue
    set share [expr {[llength [lmap sink $sinks {expr {[dict exists $registers $sink] ? 1 : [continue]}}]] / double([llength $sinks])}]
    if {$share < $port_branch_share} continue
    set input [$head findITerm $input_pin]
    set source [driver_inst [$input getNet]]
    if {$source eq "NULL" || ![dict exists $tree [$source getName]]} continue
    lassign [branch_window $sinks $means] earliest start
    set kept [list [branch_miss $start $target] $source $start]
    set ranked {}
    foreach candidate [port_candidates $head $source $tree] {
      set valid 1
      set shifted {}
      foreach corner [dict keys $means] {
        set time [clock_arrival "[$candidate getName]/Y" $corner $core_clock_port]
        set base [clock_arrival "$name/$input_pin" $corner $core_clock_port]
        if {$time eq "" || $base eq ""} {
          set valid 0
          break
        }
        lassign [dict get $start $corner] low high average
        if {$low + $time - $base < -$port_branch_window - $port_branch_wire || $high + $time - $base > $port_branch_window + $port_branch_wire} {
          set valid 0
          break
        }
        dict set shifted $corner [expr {$average + $time - $base}]
      }
      if {$valid} {
        lappend ranked [list [expr {abs([dict get $shifted $port_branch_corner] - $target)}] $candidate]
      }
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$port_branch_tries - 1}]] {
      set candidate [lindex $entry 1]
      $input disconnect
      $input connect [[$candidate findITerm Y] getNet]
      estimate_parasitics -placement
      lassign [branch_window $sinks $means] earliest window
      set miss [branch_miss $window $target]
      if {$miss < [lindex $kept 0]} {
        set kept [list $miss $candidate $window]
      }
    }
    lassign $kept miss chosen window
    if {[driver_inst [$input getNet]] ne $chosen} {
      $input disconnect
      $input connect [[$chosen findITerm Y] getNet]
      estimate_parasitics -placement
    }
    set level [expr {$chosen eq $source ? "kept on [$source getName]" : "moved from [$source getName] to [$chosen getName]"}]
    dict set port_branches $name [list $pattern [llength $sinks] $share $level $start $window]
    dict set group_heads $name [list $target $sinks]
  }

  # A tree cell that drives nothing but this group's heads sets their arrival by its own delay too, in finer steps than a
  # move to another cell: the store ports' slot gates hung on a BUFx12 of their own, and their one earlier place put
  # the registers 33 ps ahead of the mean on the sign-off's extraction (r21l). Each such cell takes the size of the
  # list that brings its heads' registers nearest their aim within the window.
  set drivers {}
  dict for {head entry} $group_heads {
    set inst [[block] findInst $head]
    set net [[$inst findITerm [lindex [head_pins $inst] 0]] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [driver_inst $net]}]
    if {$driver ne "NULL" && [is_passing_cell $driver]} {
      dict lappend drivers [$driver getName] $head
    }
  }
  dict for {driver heads} $drivers {
    set inst [[block] findInst $driver]
    if {[load_count [[$inst findITerm Y] getNet]] != [llength $heads]} continue
    set original [[$inst getMaster] getName]
    set best {}
    foreach cell [lsort -unique [concat [list $original] $port_branch_driver_cells]] {
      set master [[ord::get_db] findMaster $cell]
      if {$master eq "NULL"} {
        error "port branch driver cell $cell is not in the libraries"
      }
      $inst swapMaster $master
      estimate_parasitics -placement
      set miss 0.0
      set windows {}
      foreach head $heads {
        lassign [dict get $group_heads $head] target sinks
        lassign [branch_window $sinks $means] earliest window
        set miss [expr {$miss + [branch_miss $window $target]}]
        dict set windows $head $window
      }
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $cell $windows]
      }
    }
    lassign $best miss cell windows
    $inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    dict for {head window} $windows {
      lassign [dict get $port_branches $head] pattern count share level start
      dict set port_branches $head [list $pattern $count $share "$level, $driver sized from $original to $cell" $start $window]
    }
  }
  set group_heads {}
}

# TREE CELLS LEFT WITHOUT LOADS
# A gate moved off a leaf can leave that leaf's buffer driving nothing (r21l: clkbuf_leaf_33_clk), and such a cell would
# switch at the clock's rate for no function, so it goes, and so does any cell of the tree that is left without loads
# by that.
proc remove_unloaded_tree_cells {tree} {
  set removed {}
  set again 1
  while {$again} {
    set again 0
    foreach name [dict keys $tree] {
      if {[dict exists $removed $name]} continue
      set inst [[block] findInst $name]
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([load_count $net] > 0 || [llength [$net getBTerms]] > 0)} continue
      dict set removed $name 1
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      set again 1
    }
  }
  return [dict keys $removed]
}

set unloaded [remove_unloaded_tree_cells $tree]
foreach name $unloaded {
  dict unset tree $name
}
puts "removed [llength $unloaded] clock tree cells left without loads: $unloaded"
estimate_parasitics -placement

# SCAN ORDER BY THE TREE
# Within each chain, flops on one leaf buffer of the tree follow each other, and the leaves follow the tree: those
# under one buffer come together, at every level, and among the branches under one buffer the later comes first.
# Most hops then share all of their clock path but the leaf, and go from a later to an earlier leaf, so that they
# see neither skew against them nor much derate of unshared clock paths. In r20 the leaves kept the order of the
# stitch, which was made before the tree, and 501 hops between leaves still missed hold by up to 33 ps (FF) before
# repair (runs/r21). A chain keeps its flops, its ports and each synchronizer pair, and so its length.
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

# Cells of the tree above a leaf, from the root down, each with its output's clock arrival at the fast corner
set tree_arrivals {}
proc tree_arrival {inst pin} {
  set name [$inst getName]
  if {![dict exists $::tree_arrivals $name]} {
    set time ""
    foreach clock [list $::core_clock_port $::ring_clock_port] {
      set time [clock_arrival "$name/$pin" fast $clock]
      if {$time ne ""} break
    }
    if {$time eq ""} {
      error "no clock arrival was found at $name/$pin"
    }
    dict set ::tree_arrivals $name $time
  }
  return [dict get $::tree_arrivals $name]
}

proc tree_path {leaf} {
  set path {}
  set inst $leaf
  while {$inst ne "NULL"} {
    if {[is_passing_cell $inst]} {
      set pin Y
      set input [$inst findITerm A]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set pin GCLK
      set input [$inst findITerm CLK]
    } else {
      break
    }
    set path [linsert $path 0 [list [tree_arrival $inst $pin] [$inst getName]]]
    set net [$input getNet]
    if {$net eq "NULL"} break
    set inst [driver_inst $net]
    if {[llength $path] > 64} {
      error "the clock path above [$leaf getName] does not end"
    }
  }
  return $path
}

# Order of two leaves: at the first cell where their paths part, the later branch first
proc compare_tree_paths {a b} {
  foreach first $a second $b {
    if {$first eq ""} { return -1 }
    if {$second eq ""} { return 1 }
    if {[lindex $first 1] eq [lindex $second 1]} continue
    if {[lindex $first 0] != [lindex $second 0]} {
      return [expr {[lindex $first 0] > [lindex $second 0] ? -1 : 1}]
    }
    return [string compare [lindex $first 1] [lindex $second 1]]
  }
  return 0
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
    set last_leaf [expr {$leaf eq "NULL" ? "" : [$leaf getName]}]
    dict lappend groups $last_leaf {*}$unit
  }
  set tail [chain_tail "$scan_out_port\[$index\]"]
  set previous [[[lindex $flops 0] findITerm SI] getNet]
  set leaves {}
  foreach leaf [dict keys $groups] {
    set inst [expr {$leaf eq "" ? "NULL" : [[block] findInst $leaf]}]
    lappend leaves [list [expr {$inst eq "NULL" ? {} : [tree_path $inst]}] $leaf]
  }
  # The leaves of the chain's first and last flops stay at its ends, beside its scan ports, since the ports carry a
  # budget in func too: with the ends in tree order, a chain's last flop lay across the die from its output port, and
  # setup repair at the tree stage started from -156.6 ps at scan_out[14] (r21).
  set order [lmap entry [lsort -command {apply {{a b} {compare_tree_paths [lindex $a 0] [lindex $b 0]}}} $leaves] {lindex $entry 1}]
  set first_leaf [lindex [dict keys $groups] 0]
  set middle [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $order $first_leaf] $last_leaf]
  set order [concat [list $first_leaf] $middle [expr {$last_leaf ne $first_leaf ? [list $last_leaf] : {}}]]
  foreach leaf $order {
    set members [dict get $groups $leaf]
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
write_hold_misses [file join $flow_dir reports 9_cts_hold_before.txt] $hold_margin
set hold_options {}
hook hold_options
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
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
puts $channel "\nmacro clock pins behind their gates, ps ahead of the earliest register that feeds them, timed after repair:"
dict for {macro early} $offsets {
  set level [dict get $early level]
  set times {}
  foreach corner [dict keys $macro_clock_early] {
    lappend times $corner [expr {[feeding_arrival [dict get $macro_feeders $macro] $corner] - [clock_arrival $macro $corner $core_clock_port]}]
  }
  puts $channel [format "  %-50s %s, %s" $macro [expr {[string is integer $level] ? "level $level" : $level}] [join [lmap {corner time} $times {format "%s %.1f" $corner $time}] ", "]]
}
puts $channel "\nport register branches, the head's registers against the mean register arrival (min, max, mean), ps:"
dict for {gate entry} $port_branches {
  lassign $entry pattern sinks share level start window
  puts $channel [format "  %-50s %-5s %4d registers, %.0f%% port registers, %s" $gate $pattern $sinks [expr {100.0 * $share}] $level]
  foreach {name figures} [list before $start after $window] {
    puts $channel [format "      %-6s %s" $name [join [lmap {corner triple} $figures {format "%s %.1f %.1f %.1f" $corner {*}$triple}] ", "]]
  }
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
