# Bank partition constraints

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

# The SRAM models have one typical view, used at every corner, so their
# delays get 10% either way.
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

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
# banks of run 65), the worst of the four banks, as {minimum maximum} in
# percent of the period from the mean clock arrival. The integration notes
# derive them under Partition port budgets.
set port_budgets {
  req_    input   1.9 45.3
  line_   input   0.5 66.7
  seq_    input   3.9 31.9
  rst_n   input  13.5 79.6
  rsp_    output  0.0 37.8
  victim_ output  0.9 62.4
  seq_    output  1.7 27.5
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
