# Victim-merge path under a given top SDC

# Load a stage of the top as the flow's load_design does, but with the SDC
# that UNCERTAINTY_SDC names, read in the flow's mode. Then report the worst
# setup path into the victim merge's registers with its clock lines, so that
# two SDCs can be compared on one database.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(UNCERTAINTY_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
puts "Reading $::env(UNCERTAINTY_SDC)"
if {[string match 3_* $stage]} {
  read_sdc $::env(UNCERTAINTY_SDC)
} else {
  set ::clock_tree_built 1
  read_sdc $::env(UNCERTAINTY_SDC)
  set_propagated_clock [all_clocks]
}
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set endpoints [get_pins -quiet u_writeback_station/victim_line*/D]
if {[llength $endpoints] == 0} {
  puts "ERROR: no victim-merge register"
  exit 1
}
puts "Victim-merge endpoints: [llength $endpoints]"
report_checks -path_delay max -to $endpoints -format full_clock_expanded -digits 2
report_worst_slack -max -digits 2
report_tns -digits 1
