source [file join [file dirname [file normalize [info script]]] .. constraints pag_shift.sdc]

# SCAN MODE
# A scan test holds scan_mode high from its first shift to its last capture, so shift mode is timed in that state.
set_case_analysis 1 [get_ports scan_mode]
