source [file join [file dirname [file normalize [info script]]] .. constraints pag_func.sdc]

# SCAN MODE
# Functional mode holds scan_mode low, as the chip does outside test, so every test point passes release 1.2's logic.
set_case_analysis 0 [get_ports scan_mode]
