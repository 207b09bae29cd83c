# Constraints of one mode for the hand-off views

# The level's constraint files choose the mode from SIGNOFF_MODE and take the
# port delays from the mean clock arrival of the layout, through the sign-off
# procedures. This session reads them on the signed-off netlist and its slow
# parasitics and writes them out as plain SDC, which needs neither.
proc stop {message} {
  puts "FAIL views sdc: $message"
  exit 1
}

# check the inputs
foreach name {VIEWS_LEVEL VIEWS_MODE VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC VIEWS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(VIEWS_LEVEL)
set mode $::env(VIEWS_MODE)
if {$mode ni {func shift}} {
  stop "mode '$mode' is neither func nor shift"
}
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
    lassign [split $group _] name version
    lappend libs $lib_dir/asap7sc7p5t_${name}_${vt}_SS_nldm_$version
  }
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x28.lib
if {[info exists ::env(VIEWS_LIBS)]} {
  lappend libs {*}$::env(VIEWS_LIBS)
}
foreach file [concat $libs [list $::env(VIEWS_NETLIST) $::env(VIEWS_SPEF)] $::env(VIEWS_SDC)] {
  if {![file readable $file]} {
    stop "no file $file"
  }
}
puts "Constraints of $level in mode $mode"

# read the slow corner's cells and the level's layout
foreach lib $libs {
  read_liberty $lib
}
puts "Reading $::env(VIEWS_NETLIST)"
read_verilog $::env(VIEWS_NETLIST)
if {[catch {link_design $level} message]} {
  stop "$level does not link: $message"
}
puts "Reading $::env(VIEWS_SPEF)"
read_spef $::env(VIEWS_SPEF)

# read the constraints in the mode with the tree built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC) {
  puts "Reading $sdc"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  stop "the constraints define no clock"
}

# write them out
file mkdir [file dirname $::env(VIEWS_FILE)]
write_sdc -no_timestamp $::env(VIEWS_FILE)
if {![file exists $::env(VIEWS_FILE)] || [file size $::env(VIEWS_FILE)] == 0} {
  stop "no constraints written to $::env(VIEWS_FILE)"
}
puts "Wrote $::env(VIEWS_FILE)"
puts "PASS views sdc $level $mode"
exit 0
