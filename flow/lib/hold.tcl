# HOLD BUFFERS BY CAUSE
proc instance_names {} {
  set names {}
  foreach inst [[block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# What a net's driver is, seen from a hold buffer chain: a register, a macro, an input port, or other logic
proc start_kind {net} {
  if {[llength [$net getBTerms]]} {
    return input
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      return macro
    }
    if {[$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]} {
      return register
    }
    return logic
  }
  return undriven
}

proc end_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match ICG* [$master getName]]} {
    return clock_gate
  }
  if {$pin eq "SI"} {
    return scan_in
  }
  if {[$master findMTerm CLK] ne "NULL"} {
    return register
  }
  return logic
}

# Buffers added since the names in known, and matching pattern, counted by endpoint group and by cause. The cause is the mode whose hold
# check the chain serves (shift for scan inputs, func otherwise) and the path class from the chain's driver to its
# first load beyond the chain.
proc hold_buffer_causes {known pattern} {
  set groups {registers 0 macros 0 outputs 0}
  set causes {}
  foreach inst [[block] getInsts] {
    if {[dict exists $known [$inst getName]] || ![string match $pattern [$inst getName]]} continue
    set output [output_iterm $inst]
    if {$output eq "NULL" || ![is_passing_cell $inst]} continue
    set start [$inst findITerm A]
    while {[set driver [driver_inst [$start getNet]]] ne "NULL" && ![dict exists $known [$driver getName]] \
             && [is_passing_cell $driver]} {
      set start [$driver findITerm A]
    }
    set from [start_kind [$start getNet]]
    set to logic
    set net [$output getNet]
    while {$net ne "NULL"} {
      set next NULL
      if {[llength [$net getBTerms]]} {
        set to output
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![dict exists $known [$load getName]] && [is_passing_cell $load]} {
          set next [[output_iterm $load] getNet]
        } elseif {$to ne "output"} {
          set to [end_kind $iterm]
        }
      }
      set net $next
    }
    dict incr groups [expr {$to eq "macro" ? "macros" : ($to eq "output" ? "outputs" : "registers")}]
    dict incr causes "[expr {$to eq "scan_in" ? "shift" : "func"}] $from->$to"
  }
  return [dict create groups $groups causes $causes]
}

proc write_hold_report {file known {pattern *}} {
  set result [hold_buffer_causes $known $pattern]
  set channel [open $file w]
  puts $channel "hold buffers by endpoint group: [dict get $result groups]"
  puts $channel "hold buffers by cause (mode, driver->first load):"
  foreach {cause count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $result causes]] {
    puts $channel [format "  %-36s %d" $cause $count]
  }
  close $channel
  return $result
}
