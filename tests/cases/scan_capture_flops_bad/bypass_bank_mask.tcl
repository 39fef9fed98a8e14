source [file join [file dirname [info script]] .. .. .. flow lib stage.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_BAD_DEF_IN)
set block [ord::get_db_block]
set bank $::env(CHECK_BAD_BANK)

proc clocked {inst} {
  foreach terminal [[$inst getMaster] getMTerms] {
    if {[$terminal getSigType] eq "CLOCK" || [$terminal getName] in {CLK clk}} {
      return 1
    }
  }
  return [[$inst getMaster] isBlock]
}

proc output_nets {inst} {
  set nets {}
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      lappend nets [$pin getNet]
    }
  }
  return $nets
}

# Clocked cells in the fanout of a net, through logic
proc loads {net} {
  set queue [list $net]
  array set seen {}
  set found {}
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
      if {[clocked $inst]} {
        lappend found [string map {\\ {}} [$inst getName]]
      } else {
        lappend queue {*}[output_nets $inst]
      }
    }
  }
  return $found
}

# Inversions from the scan_mode port to a net through buffers and inverters, or -1 if the net is not so driven
proc scan_mode_parity {net} {
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach terminal [$net getBTerms] {
      if {[$terminal getName] eq "scan_mode"} {
        return $inverted
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return -1
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return -1
    }
    set net [[$driver findITerm A] getNet]
  }
  return -1
}

# TEST POINTS OF THE BANK
# A test point is a logic cell with an input from the scan_mode tree and another input, and it belongs to the bank if
# its output reaches the bank's read_data or read_be flops.
set points {}
foreach inst [$block getInsts] {
  set inputs {}
  set from_scan_mode {}
  foreach pin [$inst getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    lappend inputs $pin
    set parity [scan_mode_parity [$pin getNet]]
    if {$parity >= 0} {
      lappend from_scan_mode $pin $parity
    }
  }
  if {[llength $inputs] < 2 || [llength $from_scan_mode] == 0 || [clocked $inst]} {
    continue
  }
  foreach net [output_nets $inst] {
    if {[lsearch -regexp [loads $net] "^g_bank\\\[$bank\\\]\\.u_bank\\.read_(data|be)\\\["] >= 0} {
      lappend points $inst $from_scan_mode
      break
    }
  }
}
if {[llength $points] == 0} {
  error "no cell with an input from scan_mode reaches the read data flops of bank $bank"
}

# BYPASS
# Each test point's inputs from the scan_mode tree are tied to the value that they take with scan_mode low, so the
# point passes the functional select whatever scan_mode says.
set tie_nets {}
foreach {value master_name} {0 TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no $master_name in the cell libraries"
  }
  set tie [odb::dbInst_create $block $master bad_scan_mode_tie_$value]
  set net [odb::dbNet_create $block bad_scan_mode_tie_net_$value]
  foreach pin [$tie getITerms] {
    if {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  dict set tie_nets $value $net
}
foreach {point pins} $points {
  foreach {pin parity} $pins {
    set old [[$pin getNet] getName]
    $pin disconnect
    $pin connect [dict get $tie_nets $parity]
    puts "[$point getName]/[[$pin getMTerm] getName]: $old tied to $parity"
  }
}
puts "[expr {[llength $points] / 2}] test points of bank $bank bypassed"

write_def $::env(CHECK_BAD_DEF_OUT)
