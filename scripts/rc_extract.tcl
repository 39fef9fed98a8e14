source [file join [file dirname [info script]] .. flow lib stage.tcl]

set_thread_count $threads
read_technology
read_def $::env(CHECK_RC_DEF)

extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(CHECK_RC_SPEF)
