source [file join [file dirname [info script]] lib stage.tcl]

open_stage 5_scan_swap

# BANK SEEDS
# Left to itself, the placer spread each bank's queue and context registers over the whole die, up to 250 um from the
# bank's own macros (runs/r07). A first spread puts each bank's registers and clock gates into its own channel. The
# regions are then removed, because the placer keeps every other cell out of a region, and the rest is spread around
# the seeds held in place.
if {$bank_seeds} {
  set seeds [create_bank_regions]
  puts "[llength $seeds] bank cells seeded in their channels"
  global_placement -skip_io -density $place_density
  remove_bank_regions
  foreach inst $seeds {
    $inst setPlacementStatus LOCKED
  }
}

# A spread without timing, only to give the scan stitch locations.
global_placement -skip_io -incremental -density $place_density
if {$bank_seeds} {
  foreach inst $seeds {
    $inst setPlacementStatus PLACED
  }
}

close_stage 6_global_place
