source [file join [file dirname [info script]] lib stage.tcl]

open_stage 4_pins

# Each flop is rebuilt on its scan twin under the same name, with its own nets kept. The twin has only QN,
# as the flop had, so the data path keeps its polarity.
set scan_enable [[[block] findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [[block] getInsts] {
  regexp {^(.*?)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> base suffix
  if {![info exists base] || ![dict exists $scan_swap_map $base]} {
    unset -nocomplain base
    continue
  }
  set scan_master [[ord::get_db] findMaster [dict get $scan_swap_map $base]$suffix]
  unset base
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create [block] $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops to scan flops"

# Flops left without a scan twin would break a chain.
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    error "flop [$inst getName] ($master) has no scan twin"
  }
}

global_connect
close_stage 5_scan_swap
