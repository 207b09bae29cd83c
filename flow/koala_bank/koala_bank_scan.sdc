# Bank partition scan port constraints

source /opt/signoff/sdc.tcl

# scan ports
# The scan ports get 40% of the period outside, which is 2.0 ns at the 5.0 ns
# shift clock. The flow reads this file at the functional period. Scan inputs
# come from the top's chain flops, so 5% of the period passes before they change.
set scan_period [get_property [get_clocks clk] period]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay -max [expr {0.4 * $scan_period}] {*}[at_mean_arrival clk] $scan_inputs
set_input_delay -min [expr {0.05 * $scan_period}] {*}[at_mean_arrival clk] $scan_inputs
set_output_delay -max [expr {0.4 * $scan_period}] {*}[at_mean_arrival clk] $scan_outputs
set_output_delay -min 0 {*}[at_mean_arrival clk] $scan_outputs
