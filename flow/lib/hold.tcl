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
  file mkdir [file dirname $file]
  set channel [open $file w]
  puts $channel "hold buffers by endpoint group: [dict get $result groups]"
  puts $channel "hold buffers by cause (mode, driver->first load):"
  foreach {cause count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $result causes]] {
    puts $channel [format "  %-36s %d" $cause $count]
  }
  close $channel
  return $result
}

# HOLD MISSES BEFORE REPAIR
# Endpoints under the margin at each corner, by path class (what starts the path, what ends it), with the worst slack and
# the sum of what each misses the margin by, which is what hold repair has to add.
proc path_start_kind {pin} {
  if {[get_ports -quiet $pin] ne ""} {
    return input
  }
  set inst [[block] findInst [file dirname $pin]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return macro
  }
  return register
}

proc path_end_kind {pin} {
  if {[get_ports -quiet $pin] ne ""} {
    return output
  }
  set inst [[block] findInst [file dirname $pin]]
  if {$inst eq "NULL"} {
    return unknown
  }
  # A register file's read pins start with r and its write pins with w; the peer table's pins are neither
  if {[[$inst getMaster] isBlock]} {
    switch -- [string index [file tail $pin] 0] {
      r { return macro_read }
      w { return macro_write }
      default { return macro }
    }
  }
  return [end_kind [$inst findITerm [file tail $pin]]]
}

proc hold_misses {margin} {
  set classes {}
  foreach corner [dict keys $::corner_libs] {
    foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin -corner $corner] {
      set start [get_full_name [[lindex [$path points] 0] pin]]
      set class "$corner [path_start_kind $start]->[path_end_kind [get_full_name [$path pin]]]"
      set slack [expr {[$path slack] * 1e12}]
      if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack 0.0]
      }
      lassign [dict get $classes $class] count worst short
      dict set classes $class [list [incr count] [expr {min($worst, $slack)}] [expr {$short + $margin - $slack}]]
    }
  }
  return $classes
}

proc write_hold_misses {file margin} {
  set classes [hold_misses $margin]
  file mkdir [file dirname $file]
  set channel [open $file w]
  puts $channel [format "hold checks under the margin of %.1f ps before hold repair, by corner and path class:" $margin]
  puts $channel [format "  %-6s %-24s %8s %10s %12s" corner class endpoints "worst ps" "short ps"]
  foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count worst short
    puts $channel [format "  %-6s %-24s %8d %10.1f %12.0f" {*}$class $count $worst $short]
  }
  if {![dict size $classes]} {
    puts $channel "  none"
  }
  close $channel
  return $classes
}
