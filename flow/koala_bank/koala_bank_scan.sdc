# Bank partition scan port constraints

source /opt/signoff/sdc.tcl

# scan ports
# The scan chain ports get the top's share of the shift period in flat timing
# (the tree of flow run 67 with the banks of run 65, shift mode), the worst of every placement, in
# percent of the period from the mean clock arrival. The integration notes
# derive them under Partition port budgets. scan_en and test_mode are constant
# in each mode and keep 40% of the period, with 5% before they change. The flow
# reads this file at the functional period.
set scan_period [get_property [get_clocks clk] period]
set scan_controls [get_ports {scan_en test_mode}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay -max [expr {0.4 * $scan_period}] {*}[at_mean_arrival clk] $scan_controls
set_input_delay -min [expr {0.05 * $scan_period}] {*}[at_mean_arrival clk] $scan_controls
set_input_delay -max [expr {48.6 / 100.0 * $scan_period}] {*}[at_mean_arrival clk] $scan_inputs
set_input_delay -min [expr {-0.1 / 100.0 * $scan_period}] {*}[at_mean_arrival clk] $scan_inputs
set_output_delay -max [expr {10.3 / 100.0 * $scan_period}] {*}[at_mean_arrival clk] $scan_outputs
set_output_delay -min [expr {1.8 / 100.0 * $scan_period}] {*}[at_mean_arrival clk] $scan_outputs
