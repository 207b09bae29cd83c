# Repair settings for global routing

# A level that repairs only hold after the tree does the same after global
# routing, where the flow's helper would repair setup as well.
if {[info exists ::env(KOALA_CTS_HOLD_ONLY)] && [info commands koala_repair_timing_all] eq ""} {
  rename repair_timing_helper koala_repair_timing_all
  proc repair_timing_helper {args} {
    koala_repair_timing_all -hold {*}$args
  }
}
