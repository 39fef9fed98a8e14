source [file join [file dirname [info script]] lib stage.tcl]

open_stage 2_macros

# TAPS
# Endcaps are taps too, so a short channel row still has a tap at each end.
lassign $macro_row_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $min_row_width

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer values} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $values width] \
    -spacing [dict get $values spacing] -pitch [dict get $values pitch] -offset [dict get $values offset]
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core M7 $m7_strap
strap core M8 $m8_strap
strap core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# MACRO GRID
# Finer M5 straps over each macro pick up its M4 supply pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [list $regfile_master $peer_table_master] \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
strap macros M5 $macro_m5_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

close_stage 3_pdn
