# Timing repair after the clock tree

# read the constraints again so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(KOALA_SDC)
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro clock pins back on the tree
if {[llength $::koala_block_clocks] > 0} {
  source $::env(KOALA_CLOCK_ATTACH)
}

estimate_parasitics -placement

# Repair setup and hold against the propagated clocks, or hold alone where the
# level asks for it.
if {[info exists ::env(KOALA_CTS_HOLD_ONLY)]} {
  repair_timing_helper -hold
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
