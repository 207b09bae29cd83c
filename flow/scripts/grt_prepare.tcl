# Repair settings for global routing

# A level that repairs only hold after the tree does the same after global
# routing, where the flow's helper would repair setup as well.
if {[info exists ::env(KOALA_CTS_HOLD_ONLY)] && [info commands koala_repair_timing_all] eq ""} {
  rename repair_timing_helper koala_repair_timing_all
  proc repair_timing_helper {args} {
    koala_repair_timing_all -hold {*}$args
  }
}

# Buffer every net whose wire from its driver to a load is longer than the
# level's limit, on the placement's estimate, before global routing. Five
# drivers of the band's line bus into the four banks and the MAC read 235 to
# 270 ps there and 26 to 48 ps on the saved global route's estimate, so repair
# after global routing left them, and their extracted wires took them to 323
# to 338 ps at SS (flow run 49).
if {[env_var_exists_and_non_empty KOALA_MAX_WIRE_LENGTH]} {
  estimate_parasitics -placement
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design -max_wire_length $::env(KOALA_MAX_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN) -verbose
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
}
