# Timing ECO on the routed database

# Read the routed level with its extracted wires and the level's own
# constraints, as sign-off reads them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(KOALA_SDC)
read_sdc $::env(SCAN_SDC)
set_propagated_clock [all_clocks]

# Read the final report's extraction, which has the vias' resistance, at
# every corner.
source $::env(KOALA_SCRIPTS)/parasitics.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

# A level may give edits of its own ahead of the repair (eco_edits in
# eco_steps.tcl in its flow folder).
set level_steps $::env(KOALA_FLOW)/$::env(DESIGN_NAME)/eco_steps.tcl
if {[file exists $level_steps]} {
  source $level_steps
}
report_worst_slack -max
report_worst_slack -min

# Repair setup with a small margin by sizing and threshold swaps alone, on
# the extracted wires, then hold. Setup buffering and buffer removal would
# rebuild nets from a global route that a routed database lacks (RSZ-0074, or
# a crash). Cells whose master and place stay as they were are locked during
# legalization, so that only new and resized cells move, and the incremental
# global route reroutes only the nets of cells that changed.
remove_fillers
set block [ord::get_db_block]

# Keep to the flow's cells. Without the platform's list, hold repair on the
# bank's line inputs used HB4xp67 delay cells of 136 ps at SS, and setup fell
# from -20.5 to -32.7 ps (flow run 68).
set_dont_use $::env(DONT_USE_CELLS)
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
if {[llength [info procs ::eco_edits]]} {
  eco_edits
}

# Repair slew and load where the level asks for it, with the level's ECO
# slew margin (KOALA_ECO_SLEW_MARGIN, percent). The top's final report had
# five buffers up to 18 ps over the slew limit (flow run 49).
if {[env_var_equals KOALA_ECO_DESIGN 1]} {
  set design_margins {}
  if {[env_var_exists_and_non_empty KOALA_ECO_SLEW_MARGIN]} {
    lappend design_margins -slew_margin $::env(KOALA_ECO_SLEW_MARGIN)
  }
  repair_design -verbose {*}$design_margins
}

# Bound the setup work on a level with many failing endpoints.
set setup_limits {}
if {[env_var_exists_and_non_empty KOALA_ECO_SETUP_ITERATIONS]} {
  lappend setup_limits -max_iterations $::env(KOALA_ECO_SETUP_ITERATIONS)
}
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning \
  {*}$setup_limits -verbose

# Repair hold with buffers at the flow's margin. Each buffer splits a net, whose
# old wire is removed below because the new buffer's input sits on it. After
# routing, the bank's write data into a data SRAM missed hold by 9.7 ps at the
# fast corner (flow run 44).
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 971 "Removed the wires of [dict size $touched] nets around changed cells."

# Leave the few overflows of the rerouted nets to the detailed router. The
# top's band and one M2 edge of the bank overflowed here (GRT-0116, flow runs
# 51 and 52).
global_route -end_incremental -allow_congestion

# Reroute the nets whose wires end on a pin on a gcell line. The top's route
# stopped three times in its third pass on u_axi_regs/r_valid_q/SE (DRT-1231,
# flow run 51), whose scan enable wire ended on the pin's own M2 shape on the
# gcell line x = 172.71 um, 9 nm east of its access point.
source $::env(KOALA_SCRIPTS)/eco_pin_wires.tcl

# Route what changed, then fill and connect supplies again. Two spacing
# markers at the tag SRAMs' pins stay from the full route whatever the number
# of iterations (64 in flow run 44), so ten are enough.
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -droute_end_iter 10 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

# swap the cells that the level lists to another threshold flavor
if {[env_var_exists_and_non_empty KOALA_ECO_SWAPS]} {
  source $::env(KOALA_FLOW)/$::env(DESIGN_NAME)/eco_swap.tcl
}

# give the top's clock pads flat names
source $::env(KOALA_SCRIPTS)/clock_pad_names.tcl

# hand the result to the flow's final report and GDS as this variant's fill stage
file mkdir $::env(KOALA_ECO_RESULTS)
write_db $::env(KOALA_ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(KOALA_ECO_RESULTS)/6_1_fill.sdc
file copy -force $::env(KOALA_ECO_RESULTS)/6_1_fill.sdc $::env(KOALA_ECO_RESULTS)/5_route.sdc
