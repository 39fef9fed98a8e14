source [file join [file dirname [info script]] .. flow lib stage.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_NETLIST_DEF)

# MACRO OUTPUT NETS
set block [ord::get_db_block]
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
# The walk goes through combinational cells only and stops at any cell with a clock pin.
array set seen {}
array set flops {}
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
    set clocked 0
    foreach terminal [[$inst getMaster] getMTerms] {
      if {[$terminal getSigType] eq "CLOCK" || [$terminal getName] in {CLK clk}} {
        set clocked 1
      }
    }
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {$clocked} {
      set flops([string map {\\ {}} [$inst getName]]) [[$inst getMaster] getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# REPORT
# One line a register, with its bits counted and the bank index taken out.
array set registers {}
foreach name [array names flops] {
  regsub {\$_[A-Za-z0-9_]+$} $name {} register
  regsub {\[[0-9]+\]$} $register {} register
  regsub -all {g_bank\[[0-9]+\]} $register {g_bank[*]} register
  incr registers($register)
}
set total 0
set channel [open $::env(CHECK_CAPTURE_OUT) w]
foreach register [lsort [array names registers]] {
  puts $channel [format "%6d  %s" $registers($register) $register]
  incr total $registers($register)
}
puts $channel [format "%6d  flops in all" $total]
close $channel
puts "$total flops capture macro read data, written to $::env(CHECK_CAPTURE_OUT)"
