# Estimates on global routes for flow/groute.tcl: the place-and-route tool's estimator reads the platform's extraction
# rules, so that its estimates foretell the extraction after detailed routing (runs/r17). The tool's own extractor reads
# 4% to 12% more than the sign-off's on the same layout, so the rules' capacitance is scaled by layer to the sign-off's
# extraction of r19's first detailed route (runs/r19_rc_like_for_like.rst).
# Reads rcx_rules.
set rc_scale {2 0.872 3 0.918 4 0.961 5 0.975 6 0.942 7 0.943}
set source [open $rcx_rules]
set target [file tempfile scaled_rules .rules]
set metal 0
while {[gets $source line] >= 0} {
  set words [regexp -inline -all {\S+} $line]
  if {[lindex $words 0] eq "Metal" && [llength $words] >= 3} {
    set metal [expr {[lindex $words 2] in {OVER UNDER DIAGUNDER OVERUNDER} ? [lindex $words 1] : 0}]
  } elseif {[dict exists $rc_scale $metal] && [llength $words] == 4 && [string is double [lindex $words 0]]} {
    set factor [dict get $rc_scale $metal]
    lassign $words distance coupling fringe resistance
    set line [format "%s %g %g %s" $distance [expr {$coupling * $factor}] [expr {$fringe * $factor}] $resistance]
  }
  puts $target $line
}
close $source
close $target
set_extraction_rules_file $scaled_rules
file delete $scaled_rules
