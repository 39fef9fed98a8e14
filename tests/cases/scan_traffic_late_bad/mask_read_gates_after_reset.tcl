source [file join [file dirname [info script]] .. .. .. flow lib stage.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_BAD_DEF_IN)
set block [ord::get_db_block]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
if {$and_master eq "NULL"} {
  error "no AND2x2_ASAP7_75t_L in the cell libraries"
}

# Whether a net is the inverse of the scan_mode port, through buffers and inverters
proc inverse_of_scan_mode {net} {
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
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# READ GATES OF THE BANKS
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^g_bank\\?\[([0-9]+)\\?\]\.u_bank\.u_read_gate\.u_icg$} [$inst getName] -> bank]} {
    lappend gates $bank $inst
  }
}
if {[llength $gates] == 0} {
  error "no bank read gate g_bank\[N\].u_bank.u_read_gate.u_icg in $::env(CHECK_BAD_DEF_IN)"
}

# INVERSE OF SCAN_MODE
set port [$block findBTerm scan_mode]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "no scan_mode port in $::env(CHECK_BAD_DEF_IN)"
}
set inverter_master [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
set inverter [odb::dbInst_create $block $inverter_master bad_scan_mode_inverter]
set inverse [odb::dbNet_create $block bad_scan_mode_inverse]
[$inverter findITerm A] connect [$port getNet]
[$inverter findITerm Y] connect $inverse
if {![inverse_of_scan_mode $inverse]} {
  error "[$inverse getName] is not the inverse of scan_mode"
}

# MASK AFTER THE RESET OR
# The enable net, already the OR of the gate's terms and the reset, becomes one input of a new AND whose other input
# is the inverse of scan_mode.
foreach {bank gate} [lsort -stride 2 -integer $gates] {
  set enable [$gate findITerm ENA]
  set open_net [$enable getNet]
  set mask [odb::dbInst_create $block $and_master bad_read_gate_mask_bank$bank]
  set masked_net [odb::dbNet_create $block bad_read_gate_enable_bank$bank]
  $enable disconnect
  $enable connect $masked_net
  [$mask findITerm A] connect $open_net
  [$mask findITerm B] connect $inverse
  [$mask findITerm Y] connect $masked_net
  puts "bank $bank: [$gate getName]/ENA from [$open_net getName] masked by [$inverse getName]"
}
puts "[expr {[llength $gates] / 2}] read gates masked"

write_def $::env(CHECK_BAD_DEF_OUT)
