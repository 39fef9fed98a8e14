source [file join [file dirname [info script]] .. flow lib stage.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_NETLIST_DEF)
foreach file [liberty_files slow] {
  read_liberty $file
}
set block [ord::get_db_block]

# CELL FUNCTIONS
# Each master is a macro, a cell without signal pins, a combinational cell with a Liberty function on every output, a
# clocked cell or a clock gate. Anything else stops the script, because the walk could not follow it.
proc liberty_text {file} {
  if {![info exists ::liberty_texts($file)]} {
    if {[file extension $file] eq ".gz"} {
      set channel [open |[list gzip -dc $file]]
    } else {
      set channel [open $file]
    }
    set ::liberty_texts($file) [read $channel]
    close $channel
  }
  return $::liberty_texts($file)
}

proc gate_type {cell name} {
  set text [liberty_text [get_property [$cell liberty_library] filename]]
  set start [string first "cell ($name)" $text]
  set end [string first "cell (" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  if {$start >= 0 && [regexp {clock_gating_integrated_cell\s*:\s*"?(\w+)} [string range $text $start $end] -> type]} {
    return $type
  }
  return ""
}

proc compile_function {function inputs} {
  set expression ""
  foreach token [regexp -all -inline {[A-Za-z_]\w*|\S} $function] {
    if {[regexp {^[A-Za-z_]} $token]} {
      if {$token ni $inputs} {
        return ""
      }
      append expression "\$value($token)"
    } elseif {$token in {0 1 ! ^ ( )}} {
      append expression $token
    } elseif {$token eq "*"} {
      append expression "&"
    } elseif {$token eq "+"} {
      append expression "|"
    } else {
      return ""
    }
  }
  return $expression
}

proc view {master} {
  set name [$master getName]
  if {[info exists ::views($name)]} {
    return $::views($name)
  }
  set signals {}
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} {
      lappend signals [$terminal getName]
    }
  }
  if {[$master isBlock]} {
    set view [dict create kind macro]
  } elseif {[llength $signals] == 0} {
    set view [dict create kind physical]
  } else {
    set cell [sta::find_liberty_cell $name]
    if {$cell eq "NULL" || $cell eq ""} {
      error "no Liberty cell for $name"
    }
    set inputs {}
    set clocks {}
    set outputs {}
    foreach pin [get_lib_pins -of_objects $cell] {
      set pin_name [get_name $pin]
      switch [get_property $pin direction] {
        input {
          lappend inputs $pin_name
          if {[get_property $pin is_clock]} {
            lappend clocks $pin_name
          }
        }
        output {
          lappend outputs $pin_name [$pin function]
        }
      }
    }
    if {[llength $clocks] > 0} {
      set type [gate_type $cell $name]
      if {$type eq ""} {
        set view [dict create kind clocked clocks $clocks]
      } elseif {[llength $clocks] == 1 && [llength $outputs] == 2
                && [regexp {^latch_(posedge|negedge)} $type -> edge]} {
        set view [dict create kind gate clocks $clocks output [lindex $outputs 0] \
          enables [lsearch -all -inline -not -exact $inputs [lindex $clocks 0]] idle [expr {$edge eq "negedge"}]]
      } else {
        error "clock gate $name of type $type is not understood"
      }
    } else {
      set functions {}
      foreach {pin_name function} $outputs {
        set expression [compile_function $function $inputs]
        if {$expression eq ""} {
          error "the function of $name/$pin_name cannot be read: '$function'"
        }
        dict set functions $pin_name $expression
      }
      set view [dict create kind logic inputs $inputs functions $functions]
    }
  }
  set ::views($name) $view
  return $view
}

foreach inst [$block getInsts] {
  view [$inst getMaster]
}

# Every assignment of the free inputs, as lists of name and value
proc assignments {names} {
  set result [list {}]
  foreach name $names {
    set next {}
    foreach partial $result {
      lappend next [concat $partial [list $name 0]] [concat $partial [list $name 1]]
    }
    set result $next
  }
  return $result
}

proc evaluate {expression assignment} {
  array set value $assignment
  return [expr $expression]
}

# HELD INPUTS
# Nets held at a value: ports named in CHECK_CAPTURE_HOLD, tie cells, and what the cells' functions make of them.
array set constant {}
set queue {}
set holds [expr {[info exists ::env(CHECK_CAPTURE_HOLD)] ? [string trim $::env(CHECK_CAPTURE_HOLD)] : ""}]
foreach hold $holds {
  if {![regexp {^(\w+)=([01])$} $hold -> port value]} {
    error "hold '$hold' is not PORT=0 or PORT=1"
  }
  set terminal [$block findBTerm $port]
  if {$terminal eq "NULL" || [$terminal getIoType] ne "INPUT"} {
    error "no input port $port in $::env(CHECK_NETLIST_DEF)"
  }
  if {[$terminal getNet] eq "NULL"} {
    error "input port $port of $::env(CHECK_NETLIST_DEF) has no net"
  }
  set constant([[$terminal getNet] getId]) $value
  lappend queue [$terminal getNet]
}

proc net_value {net} {
  if {$net ne "NULL" && [info exists ::constant([$net getId])]} {
    return $::constant([$net getId])
  }
  return ""
}

proc pin_values {inst} {
  set fixed {}
  set free {}
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set value [net_value [$pin getNet]]
    if {$value eq ""} {
      lappend free [[$pin getMTerm] getName]
    } else {
      lappend fixed [[$pin getMTerm] getName] $value
    }
  }
  return [list $fixed $free]
}

# The output's value if the held inputs settle it, else empty
proc settled {view inst output} {
  if {[dict get $view kind] eq "gate"} {
    set clock [net_value [[$inst findITerm [lindex [dict get $view clocks] 0]] getNet]]
    set idle [dict get $view idle]
    if {$clock eq $idle} {
      return $idle
    }
    foreach enable [dict get $view enables] {
      if {[net_value [[$inst findITerm $enable] getNet]] ne "0"} {
        return ""
      }
    }
    return $idle
  }
  lassign [pin_values $inst] fixed free
  set key [list [[$inst getMaster] getName] $output [lsort -stride 2 $fixed]]
  if {![info exists ::settled_cache($key)]} {
    set expression [dict get $view functions $output]
    set values {}
    foreach assignment [assignments [lsort $free]] {
      dict set values [evaluate $expression [concat $fixed $assignment]] 1
    }
    set ::settled_cache($key) [expr {[dict size $values] == 1 ? [lindex [dict keys $values] 0] : ""}]
  }
  return $::settled_cache($key)
}

# Tie cells
foreach inst [$block getInsts] {
  set view [view [$inst getMaster]]
  if {[dict get $view kind] eq "logic" && [llength [dict get $view inputs]] == 0} {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        set constant([[$pin getNet] getId]) [settled $view $inst [[$pin getMTerm] getName]]
        lappend queue [$pin getNet]
      }
    }
  }
}

# Through the logic
while {[llength $queue] > 0} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set view [view [$inst getMaster]]
    if {[dict get $view kind] ni {logic gate}} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [net_value [$output getNet]] ne ""} {
        continue
      }
      set value [settled $view $inst [[$output getMTerm] getName]]
      if {$value ne ""} {
        set constant([[$output getNet] getId]) $value
        lappend queue [$output getNet]
      }
    }
  }
}
puts "[array size constant] nets held constant by [expr {$holds eq "" ? "tie cells alone" : $holds}]"

# Whether a change at one input can reach the output, with the held inputs at their values
proc passes {view inst input output} {
  lassign [pin_values $inst] fixed free
  set key [list [[$inst getMaster] getName] $input $output [lsort -stride 2 $fixed]]
  if {![info exists ::passes_cache($key)]} {
    set expression [dict get $view functions $output]
    set result 0
    foreach assignment [assignments [lsearch -all -inline -not -exact [lsort $free] $input]] {
      set values [concat $fixed $assignment]
      if {[evaluate $expression [concat $values [list $input 0]]]
          != [evaluate $expression [concat $values [list $input 1]]]} {
        set result 1
        break
      }
    }
    set ::passes_cache($key) $result
  }
  return $::passes_cache($key)
}

# MACRO OUTPUT NETS
set queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        lappend queue [$pin getNet]
      }
    }
  }
}
if {[llength $queue] == 0} {
  error "no macro output is connected in $::env(CHECK_NETLIST_DEF)"
}

# FIRST FLOPS BEHIND THEM
# The walk goes through a combinational cell wherever the input can change the output, and stops at a clocked cell,
# which loads unless its clock is held. A clock gate passes a change at its clock pin to its gated clock. A change at
# an enable carries no data, but it opens or closes the gate unless another enable is held at 1, so the gate is kept.
# From a gated clock (mode clock) the walk goes through every gate below it, and notes the macros that it reaches.
proc gate_open {view inst input} {
  foreach enable [dict get $view enables] {
    if {$enable ne $input && [net_value [[$inst findITerm $enable] getNet]] eq "1"} {
      return 1
    }
  }
  return 0
}

proc reach {nets mode} {
  set queue $nets
  array set seen {}
  set flops {}
  set gates {}
  set macros {}
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[info exists seen([$net getId])]} {
      continue
    }
    set seen([$net getId]) 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set input [[$pin getMTerm] getName]
      set view [view [$inst getMaster]]
      switch [dict get $view kind] {
        clocked {
          set held 0
          foreach clock [dict get $view clocks] {
            if {[net_value [[$inst findITerm $clock] getNet]] ne ""} {
              set held 1
            }
          }
          if {!$held} {
            dict set flops [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]
          }
        }
        gate {
          set output [[$inst findITerm [dict get $view output]] getNet]
          if {$output eq "NULL" || [net_value $output] ne ""} {
            continue
          }
          if {$mode eq "clock" || $input eq [lindex [dict get $view clocks] 0]} {
            lappend queue $output
          } elseif {![gate_open $view $inst $input]} {
            dict set gates [string map {\\ {}} [$inst getName]] [list $inst $input $output]
          }
        }
        logic {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [net_value [$output getNet]] eq ""
                && [passes $view $inst $input [[$output getMTerm] getName]]} {
              lappend queue [$output getNet]
            }
          }
        }
        macro {
          if {$mode eq "clock"} {
            dict lappend macros [string map {\\ {}} [$inst getName]] $input
          }
        }
      }
    }
  }
  return [list $flops $gates $macros]
}

lassign [reach $queue data] loading gates
array set flops $loading

# FLOPS BELOW THOSE GATES
# A gate whose enable sees macro read data decides whether each flop on its gated clock loads or keeps, so those flops
# depend on the macro too. Each is counted once, under the loading flops where it is one of them.
array set gated {}
foreach gate [lsort [dict keys $gates]] {
  lassign [dict get $gates $gate] inst input output
  lassign [reach [list $output] clock] below - macros
  puts "clock gate $gate: macro read data reaches $input, [dict size $below] flops below it"
  dict for {macro pins} $macros {
    puts "clock gate $gate: its gated clock reaches macro $macro at [join [lsort -unique $pins] {, }]"
  }
  dict for {flop master} $below {
    if {![info exists flops($flop)] && ![info exists gated($flop)]} {
      set gated($flop) $gate
    }
  }
}

# REPORT
# One line a register, with its bits counted and the bank index taken out, and the gate named for flops below one.
proc register {name} {
  regsub {\$_[A-Za-z0-9_]+$} $name {} name
  regsub {\[[0-9]+\]$} $name {} name
  regsub -all {g_bank\[[0-9]+\]} $name {g_bank[*]} name
  return $name
}

array set registers {}
foreach name [array names flops] {
  incr registers([register $name])
}
foreach name [array names gated] {
  set key "[register $name]  below clock gate [register $gated($name)]"
  incr registers($key)
}
set total 0
set channel [open $::env(CHECK_CAPTURE_OUT) w]
foreach register [lsort [array names registers]] {
  puts $channel [format "%6d  %s" $registers($register) $register]
  incr total $registers($register)
}
puts $channel [format "%6d  flops in all" $total]
puts $channel [format "%6d  clock gates enabled by macro read data" [dict size $gates]]
close $channel
puts "$total flops capture macro read data, [array size gated] of them below [dict size $gates] clock gates enabled\
  by it, written to $::env(CHECK_CAPTURE_OUT)"
