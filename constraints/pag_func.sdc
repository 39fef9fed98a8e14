set pag_mode func
source [file join [file dirname [file normalize [info script]]] pag_common.sdc]
