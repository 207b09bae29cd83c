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

# Partition inputs get half of the period inside and outputs 30%, from the
# mean clock arrival, so every input budget is 50% and every output budget 70%.
# The top drives every input from a flop, so at least its clock to output and
# the wire to the pin (5% of the period) pass before an input changes.
set functional_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]] && [get_full_name $port] ne "test_mode"} {
    lappend functional_inputs $port
  }
}
set functional_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend functional_outputs $port
  }
}
set_input_delay -max [expr {0.5 * $period}] {*}[at_mean_arrival clk] $functional_inputs
set_input_delay -min [expr {0.05 * $period}] {*}[at_mean_arrival clk] $functional_inputs
set_output_delay -max [expr {0.7 * $period}] {*}[at_mean_arrival clk] $functional_outputs
set_output_delay -min 0 {*}[at_mean_arrival clk] $functional_outputs
