set core_period 7.518
set ring_period 40.0
source [file join [file dirname [file normalize [info script]]] func_mode.sdc]
