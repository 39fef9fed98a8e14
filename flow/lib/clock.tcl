# Clock arrival at a pin, midway between early and late, in the corner's time units
proc clock_arrival {pin corner clock} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc is_passing_cell {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

# Register clock pins that a port reaches through buffers and inverters alone
proc port_registers {port} {
  set bterm [[block] findBTerm $port]
  set net [$bterm getNet]
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} continue
      if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend found "[$inst getName]/CLK"
      } elseif {[is_passing_cell $inst]} {
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
          if {([$bterm getIoType] eq "INPUT" && [$other isOutputSignal]) || ([$bterm getIoType] eq "OUTPUT" && [$other isInputSignal])} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return $found
}

# Spread of port registers' clock arrival about the mean arrival of all registers, per corner
proc port_register_skew {groups clock sample_step} {
  set registers [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == true"]
  set report {}
  foreach corner [dict keys $::corner_libs] {
    set all {}
    set index 0
    foreach pin $registers {
      if {[incr index] % $sample_step} continue
      set time [clock_arrival [get_full_name $pin] $corner $clock]
      if {$time ne ""} {
        lappend all $time
      }
    }
    set reference [mean $all]
    foreach group $groups {
      set offsets {}
      foreach port [get_ports $group] {
        foreach pin [port_registers [get_full_name $port]] {
          set time [clock_arrival $pin $corner $clock]
          if {$time ne ""} {
            lappend offsets [expr {$time - $reference}]
          }
        }
      }
      if {[llength $offsets]} {
        dict set report $corner $group [format "min %.1f max %.1f mean %.1f registers %d" \
          [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [mean $offsets] [llength $offsets]]
      }
    }
    dict set report $corner all_registers [format "mean %.1f sampled %d" $reference [llength $all]]
  }
  return $report
}

# Registers whose data pins an input port reaches through logic alone
proc input_registers {pattern} {
  set found {}
  set seen {}
  set nets {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match $pattern [$bterm getName]]} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      if {[$master findMTerm CLK] ne "NULL"} {
        if {[[$iterm getMTerm] getName] ne "SI"} {
          dict set found [$inst getName] 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $found
}

# Registers whose outputs reach an output port through logic alone
proc output_registers {pattern} {
  set found {}
  set seen {}
  set pins {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match $pattern [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend pins $iterm
        }
      }
    }
  }
  while {[llength $pins]} {
    set iterm [lindex $pins end]
    set pins [lrange $pins 0 end-1]
    set inst [$iterm getInst]
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master findMTerm CLK] ne "NULL"} {
      if {![string match ICG* [$master getName]]} {
        dict set found [$inst getName] 1
      }
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
        set driver [driver_inst [$input getNet]]
        if {$driver ne "NULL"} {
          lappend pins [output_iterm $driver]
        }
      }
    }
  }
  return $found
}

# Mean clock arrival of every step-th register of a clock at a corner
proc mean_register_arrival {clock corner step} {
  set times {}
  set index 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == true"] {
    if {[incr index] % $step} continue
    set time [clock_arrival [get_full_name $pin] $corner $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return [mean $times]
}
