# FUNCTIONAL MODE
# The constraints of the functional mode for the core period that the file
# sourcing this one has set: constraints/func.sdc for the block at 133 MHz,
# constraints/s160/func.sdc for the 160 MHz speed grade.
set here [file dirname [file normalize [info script]]]

source [file join $here clocks.sdc]

# Functional mode: scan shift and the reset bypass are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join $here environment.sdc]

# PORT BUDGETS
set fabric_budget 3.0
set capture_budget 3.8
set record_budget 2.7
set ring_budget 18.0
set core_scan_budget [expr {0.4 * $core_period}]
set ring_scan_budget [expr {0.4 * $ring_period}]
set core_reset_budget [expr {0.4 * $core_period}]
set ring_reset_budget [expr {0.4 * $ring_period}]

source /opt/signoff/sdc.tcl
source [file join $here core_ports.sdc]
source [file join $here ring_ports.sdc]
source [file join $here scan_ports.sdc]
source [file join $here crossings.sdc]
