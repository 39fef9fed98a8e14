set pag_mode shift
source [file join [file dirname [file normalize [info script]]] pag_common.sdc]
