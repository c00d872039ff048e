# port budgets count from the built tree
set ::clock_tree_built 1
source $::env(CLOCK_SDC_FILE)

source [file join [file dirname [info script]] clock_balance.tcl]

estimate_parasitics -placement
repair_timing_helper
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
check_placement -verbose
