# Partition views from the routed database

# Read the cells of the one corner that this session writes. With several
# corners loaded, every view gets the slow clock to output.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
source $::env(LAYER_PARASITICS_FILE)

# read the partition's own constraints with the built tree, for a view
set ::clock_tree_built 1
set ::koala_timing_view 1
read_sdc $::env(KOALA_SDC)
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]

# Write the arcs without derating. The top derates the partition as one cell.
unset_timing_derate

# extracted wires when routed, else placement estimates
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# write the corner's view and the footprint
set corner $::env(CORNERS)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# Record the tree's insertion delay at the register and SRAM clock pins. The
# top's tree drives the partition's clock pin early by the mean.
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set report [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.insertion w]
puts $report [format "pins %d min %.1f mean %.1f max %.1f" [llength $arrivals] \
  [lindex $arrivals 0] $mean [lindex $arrivals end]]
close $report
