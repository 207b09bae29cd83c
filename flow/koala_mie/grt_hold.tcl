# Koala-MIE top global routing settings

source $::env(KOALA_SCRIPTS)/grt_prepare.tcl

# Free the hold cell for the repair after global routing. The flow bars the
# platform's cells again after this hook, so the repair helper frees it.
if {[info commands koala_repair_timing_barred] eq ""} {
  rename repair_timing_helper koala_repair_timing_barred
  proc repair_timing_helper {args} {
    unset_dont_use [get_lib_cells */$::env(KOALA_HOLD_CELL)]
    koala_repair_timing_barred {*}$args
  }
}
