source [file join [file dirname [info script]] .. .. .. flow lib stage.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_BAD_DEF_IN)
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name in $::env(CHECK_BAD_DEF_IN)"
  }
  return $inst
}

# MACRO READ NET
set macro [find_inst $::env(CHECK_BAD_MACRO)]
if {![[$macro getMaster] isBlock]} {
  error "$::env(CHECK_BAD_MACRO) is not a macro"
}
set pin [$macro findITerm $::env(CHECK_BAD_MACRO_PIN)]
if {$pin eq "NULL" || ![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
  error "$::env(CHECK_BAD_MACRO)/$::env(CHECK_BAD_MACRO_PIN) is not a connected output"
}
set data_net [$pin getNet]

# GATE ENABLE
# The enable pin leaves its own net for the macro's, whose other loads stay as they were.
set gate [find_inst $::env(CHECK_BAD_GATE)]
set enable [$gate findITerm ENA]
if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
  error "$::env(CHECK_BAD_GATE) has no connected ENA"
}
set old_net [$enable getNet]
$enable disconnect
$enable connect $data_net
puts "[$gate getName]/ENA moved from [$old_net getName] to [$data_net getName],\
  the net of [$macro getName]/$::env(CHECK_BAD_MACRO_PIN)"

write_def $::env(CHECK_BAD_DEF_OUT)
