source [file join [file dirname [info script]] .. settings.tcl]

foreach name $argv {
  if {[llength $argv] == 1} {
    puts [join [set ::$name] " "]
  } else {
    puts "$name\t[join [set ::$name] " "]"
  }
}
