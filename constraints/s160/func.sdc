# The 160 MHz speed grade: the block's functional mode with the core clock at
# 6.25 ns. The ring clock, port budgets, uncertainty and derates are the
# block's.
set core_period 6.25
set ring_period 40.0
source [file join [file dirname [file dirname [file normalize [info script]]]] func_mode.sdc]
