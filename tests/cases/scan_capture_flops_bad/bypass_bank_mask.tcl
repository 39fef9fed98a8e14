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

# Whether a net is driven from the scan_mode port through buffers and inverters
proc from_scan_mode {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach terminal [$net getBTerms] {
      if {[$terminal getName] eq "scan_mode"} {
        return 1
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# MASKS OF THE BANK
# A mask cell belongs to the bank if its output reaches the bank's read_data or read_be flops.
set masks {}
foreach inst [$block getInsts] {
  if {![string match scan_mode_mask_* [$inst getName]]} {
    continue
  }
  foreach net [output_nets $inst] {
    if {[lsearch -regexp [loads $net] "^g_bank\\\[$bank\\\]\\.u_bank\\.read_(data|be)\\\["] >= 0} {
      lappend masks $inst
      break
    }
  }
}
if {[llength $masks] == 0} {
  error "no scan_mode_mask_* cell reaches the read data flops of bank $bank"
}

# BYPASS
# The loads of each mask's output move to its one input that does not come from scan_mode.
foreach mask $masks {
  set selects {}
  foreach pin [$mask getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && ![from_scan_mode [$pin getNet]]} {
      lappend selects [$pin getNet]
    }
  }
  set outputs [output_nets $mask]
  if {[llength $selects] != 1 || [llength $outputs] != 1} {
    error "[$mask getName] has [llength $selects] inputs not from scan_mode and [llength $outputs] outputs"
  }
  set moved 0
  foreach pin [[lindex $outputs 0] getITerms] {
    if {[$pin getInst] ne $mask} {
      $pin disconnect
      $pin connect [lindex $selects 0]
      incr moved
    }
  }
  puts "[$mask getName]: $moved loads of [[lindex $outputs 0] getName] moved to [[lindex $selects 0] getName]"
}

write_def $::env(CHECK_BAD_DEF_OUT)
