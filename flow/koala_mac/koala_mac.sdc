# MAC partition constraints

source /opt/signoff/sdc.tcl

# Sign-off sets SIGNOFF_MODE. The flow reads this file without it and leaves the
# scan controls free, so that shift paths are timed and repaired as well.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# core clock
set period [expr {$mode eq "shift" ? 5000.0 : 1111.0}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mode
# Hold scan_en at its mode's value because the flops' scan muxes and the clock
# gates' test enables select between the functional and the shift paths.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# boundary electrical
# The timing views leave the clock port undriven. A driver there would add its
# delay to every arc of the view, where the top's own tree buffer drives the pin.
if {[info exists ::koala_timing_view]} {
  set driven_inputs [all_inputs -no_clocks]
} else {
  set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven_inputs
set_load 5 [all_outputs]

# port budgets
# Each group's input and output delays are the top's share of the period in
# flat timing (the tree of flow run 67 with its long nets buffered, and the
# MAC of run 66), as {minimum maximum} in percent of the period from the mean
# clock arrival. The integration notes derive them under Partition port
# budgets.
set port_budgets {
  mac_in_  input   1.6 34.3
  line_    input   6.5 56.6
  key_     input  -1.0 11.9
  rst_n    input  25.3 67.6
  mac_in_  output  5.9 17.8
  mac_out_ output  0.3  8.5
}
foreach {prefix direction minimum maximum} $port_budgets {
  set ports [get_ports -filter "direction == $direction" ${prefix}*]
  if {$direction eq "input"} {
    set_input_delay -max [expr {$maximum / 100.0 * $period}] {*}[at_mean_arrival clk] $ports
    set_input_delay -min [expr {$minimum / 100.0 * $period}] {*}[at_mean_arrival clk] $ports
  } else {
    set_output_delay -max [expr {$maximum / 100.0 * $period}] {*}[at_mean_arrival clk] $ports
    set_output_delay -min [expr {$minimum / 100.0 * $period}] {*}[at_mean_arrival clk] $ports
  }
}
