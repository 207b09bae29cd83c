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

# Record the tree's insertion delay at the register and SRAM clock pins, over
# all of them and for each kind of sink. The top's clock budget reads the
# first line's span, and each later line gives one group (flops, or one SRAM
# master).
proc insertion_line {name pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [format "%s %d min %.1f mean %.1f max %.1f" $name [llength $arrivals] \
    [lindex $arrivals 0] $mean [lindex $arrivals end]]
}

set sinks [all_registers -clock_pins]
set groups [dict create]
foreach pin $sinks {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set group [expr {[string match fakeram* $master] ? $master : "flops"}]
  dict lappend groups $group $pin
}
set report [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.insertion w]
puts $report [insertion_line pins $sinks]
foreach group [lsort [dict keys $groups]] {
  puts $report [insertion_line $group [dict get $groups $group]]
}
close $report
