# Parasitics on sign-off's terms

# Annotate every timing corner with the one SPEF. The kit's extraction rules
# hold one model, which sign-off also reads at every corner, so the slow
# corner's maximum RC and the fast corner's minimum are the same wires. The
# stock final report reads it once, without -corner: it read hold +6.75 ps at
# FF where sign-off read +0.6 ps (flow run 88). Each read keeps the default
# name: with -name, only the last corner read kept its parasitics.
proc koala_read_spef {spef} {
  if {![file exists $spef]} {
    utl::error FLW 961 "No parasitics in $spef."
  }
  if {[env_var_exists_and_non_empty CORNERS] && [llength $::env(CORNERS)] > 1} {
    foreach corner $::env(CORNERS) {
      koala_stock_read_spef -corner $corner $spef
    }
    utl::info FLW 962 "Read [file tail $spef] for corners $::env(CORNERS)."
  } else {
    koala_stock_read_spef $spef
  }
}

if {[llength [info commands ::koala_stock_read_spef]] == 0} {
  rename ::read_spef ::koala_stock_read_spef
  # Read a SPEF for each corner unless the caller names one.
  proc ::read_spef {args} {
    if {[llength $args] == 1} {
      koala_read_spef [lindex $args 0]
    } else {
      koala_stock_read_spef {*}$args
    }
  }
}
