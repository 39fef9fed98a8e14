source [file join [file dirname [info script]] .. flow lib stage.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(CHECK_NETLIST_DEF)

# Taps, fill and decap have no function.
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[$cell getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_NETLIST_OUT)
