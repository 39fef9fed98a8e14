source [file join [file dirname [info script]] lib stage.tcl]

open_stage 5_scan_swap

# A first spread without timing, only to give the scan stitch locations.
global_placement -skip_io -density $place_density

close_stage 6_global_place
