# Koala-MIE top constraints

source /opt/signoff/sdc.tcl

# Sign-off sets SIGNOFF_MODE. The flow reads this file without it and leaves the
# scan controls free, so that shift paths are timed and repaired as well.
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# core and register clocks
# axi_clk is divided from the same source as clk and balanced with it at the
# pins, so both are declared with aligned edges and timed as synchronous.
set core_period [expr {$mode eq "shift" ? 5000.0 : 1111.0}]
set axi_period [expr {$mode eq "shift" ? 5000.0 : 2222.0}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set setup_uncertainty 33
set hold_uncertainty 8
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]

# mode
# Hold scan_en and test_mode at their mode's values. Together they select the
# scan muxes, the clock gates' test enables and the reset synchronizer bypass.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  # The tester holds both resets inactive while it shifts.
  set_case_analysis 1 [get_ports {rst_n axi_rst_n}]
} else {
  # test_mode only selects the reset synchronizers' bypass, and sign-off times
  # it in each mode. The flow leaves it free and times none of its paths. Held
  # at 0, its net was left unbuffered across the band (1.72 ns of slew at the
  # slow corner, flow run 42).
  set_false_path -from [get_ports test_mode]
  # Time the resets into their synchronizers, as sign-off does in func, but
  # not through the bypass. Left untimed, rst_n missed recovery into
  # u_core_reset_sync by 10.0 ps at sign-off (flow run 80).
  set bypass_outputs [get_pins -of_objects [get_nets {core_released_n axi_released_n}] -filter "direction == output"]
  set_false_path -from [get_ports {rst_n axi_rst_n}] -through $bypass_outputs
  # scan_en stays free so that the scan paths get hold repair. It is constant
  # in func and switches only under the 5.0 ns shift clock, so its setup paths
  # get the shift period less the 2.0 ns input budget, with the clock gates'
  # setup time and some margin, counted from the functional input delay. A
  # false path here left the scan enable net to slew repair, which strung 20
  # buffers of about 150 ps each across the band and missed the flat shift
  # check by 463.6 ps (flow run 67). A multicycle of four core periods moved
  # the hold edge of the AXI registers by a whole period, and hold repair then
  # buffered 5,405 scan enable pins.
  set scan_enable_budget [expr {5000.0 - 2000.0 - 33.0 - 150.0 - 200.0}]
  set scan_enable_delay [expr {0.4 * $core_period + $scan_enable_budget}]
  set_max_delay $scan_enable_delay -from [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# boundary electrical
# The timing view leaves the clock ports undriven, since a driver there
# would add its delay to every arc of the view.
if {[info exists ::koala_timing_view]} {
  set driven_inputs [all_inputs -no_clocks]
} else {
  set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $driven_inputs
set_load 5 [all_outputs]

# The cells' 320 ps slew limit at every pin, the partitions' inputs too,
# whose timing views give no limit of their own. Without it, line bus nets
# reached u_bank2 with 1,008 ps of slew that no check saw, and the bank's
# first cell on the net took 520 ps (flat timing of flow run 74).
set_max_transition 320 [current_design]

# hold margin at the top's registers behind the partitions' outputs
# Flat timing read hold 7.9 ps worse than the top's own timing from u_bank1's
# victim and response tags into the top's port registers (-7.2 ps against
# +0.67 ps at FF, flow run 74), so the flow repairs those registers' hold
# with 10 ps of uncertainty over the clocks' 8 ps. Sign-off's modes keep the
# clocks' own uncertainty.
# Set the clocks' setup uncertainty on the same pins as well. OpenSTA takes a
# pin's uncertainty in place of its clock's for setup too, so a hold-only pin
# setting timed these registers' setup with none, 33 ps early (the victim
# merge from u_bank0 read +16.4 ps in the flow and -16.6 ps at sign-off, flow
# run 86).
if {$mode eq "flow"} {
  set partition_outputs [get_pins -quiet -of_objects [get_cells -quiet {u_bank0 u_bank1 u_bank2 u_bank3 u_mac}] \
    -filter "direction == output"]
  set capture_clock_pins {}
  if {[llength $partition_outputs] > 0} {
    foreach endpoint [get_fanout -from $partition_outputs -endpoints_only -flat] {
      if {[get_property $endpoint is_port]} {
        continue
      }
      set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $endpoint]]/CLK]
      if {[llength $clock_pin] > 0} {
        lappend capture_clock_pins $clock_pin
      }
    }
    set capture_clock_pins [lsort -unique $capture_clock_pins]
  }
  if {[llength $capture_clock_pins] > 0} {
    set_clock_uncertainty -setup $setup_uncertainty $capture_clock_pins
    set_clock_uncertainty -hold [expr {$hold_uncertainty + 10}] $capture_clock_pins
  }
}

# west request
set request_ports [get_ports {req_valid req_addr[*] req_update req_id[*]}]
set_input_delay -max 500 {*}[at_mean_arrival clk] $request_ports
set_input_delay -min 0 {*}[at_mean_arrival clk] $request_ports
set_output_delay -max 500 {*}[at_mean_arrival clk] [get_ports req_ready]
set_output_delay -min 0 {*}[at_mean_arrival clk] [get_ports req_ready]

# west registers
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid
  s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
  s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay -max 1100 {*}[at_mean_arrival axi_clk] $axi_inputs
set_input_delay -min 0 {*}[at_mean_arrival axi_clk] $axi_inputs
set_output_delay -max 1100 {*}[at_mean_arrival axi_clk] $axi_outputs
set_output_delay -min 0 {*}[at_mean_arrival axi_clk] $axi_outputs

# east counter, fetch, read return and writeback
set east_inputs [get_ports {fetch_credit fill_valid fill_data[*] fill_reencrypt wb_credit}]
set east_outputs [get_ports {ctr_* fetch_valid fetch_addr[*] fill_credit wb_valid wb_addr[*] wb_data[*]
  wb_reencrypt wb_old_counter[*] wb_new_counter[*]}]
set_input_delay -max 390 {*}[at_mean_arrival clk] $east_inputs
set_input_delay -min 0 {*}[at_mean_arrival clk] $east_inputs
set_output_delay -max 390 {*}[at_mean_arrival clk] $east_outputs
set_output_delay -min 0 {*}[at_mean_arrival clk] $east_outputs

# resets
# Both resets are asserted asynchronously and released through synchronizers,
# so their paths into registers are bounded to half the core period and have
# no hold check. With test_mode free or 1 the bypass passes a reset on to the
# AXI outputs, and those paths keep the port budgets.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock axi_clk [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 555 -from [get_ports {rst_n axi_rst_n}] -to [all_registers]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}] -to [all_registers]
