source [file join [file dirname [info script]] settings.tcl]

set stage $::env(FLOW_IMAGE_STAGE)
set images [file normalize [file join $flow_dir images]]
file mkdir $images

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [file join $flow_dir $stage.def]

proc draw_images {} {
  global images stage

  # LAYOUT
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -resolution 0.12 [file join $images $stage.png]

  # POWER GRID
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  save_image -resolution 0.12 [file join $images ${stage}_power.png]

  # CONGESTION
  # The estimate from pin and net boxes (RUDY) needs no routing, so it can be drawn from any placed stage.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
  save_image -resolution 0.12 [file join $images ${stage}_congestion.png]
}

gui::show draw_images false
