source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# NETS TO HIGHLIGHT
# PICTURE_NETS holds regular expressions, each matched against whole net names.
set highlight_nets {}
if {[info exists ::env(PICTURE_NETS)]} {
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    foreach pattern $::env(PICTURE_NETS) {
      if {[regexp "^(?:$pattern)\$" $name]} {
        lappend highlight_nets $name
        break
      }
    }
  }
  if {![llength $highlight_nets]} {
    error "no net matches PICTURE_NETS ($::env(PICTURE_NETS))"
  }
  puts "highlighting [llength $highlight_nets] nets: [lsort -dictionary $highlight_nets]"
}

# Cells are drawn as outlines and macros highlighted. Wires, fill and taps are left out, because at this width
# they hide the placement and make the file several times larger. With nets highlighted the standard cells are
# left out too (no detailed view), because their outlines hide the highlighted wires.
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible [expr {![llength $::highlight_nets]}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      gui::highlight_inst [$inst getName] 1
    }
  }
  foreach net $::highlight_nets {
    gui::highlight_net $net 0
  }
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
}

gui::show draw_picture false
