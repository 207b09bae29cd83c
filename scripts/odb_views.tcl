# Netlist and estimated SPEF from a database

# Before routing there is no extraction, so this writes the views that the own
# checks read from a placed or clock-tree database, with wires estimated from
# placement. VIEWS_ODB is the database, VIEWS_OUT the folder, VIEWS_LIBS the
# Liberty files (slow corner) of every master in it.
foreach name {VIEWS_ODB VIEWS_OUT VIEWS_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL odb views: $name is not set"
    exit 1
  }
}
if {![file exists $::env(VIEWS_ODB)]} {
  puts "FAIL odb views: no database $::env(VIEWS_ODB)"
  exit 1
}
file mkdir $::env(VIEWS_OUT)

# read the database and its timing views
puts "Reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
source [file dirname [info script]]/../flow/scripts/rc.tcl

# write the netlist without fill and taps
set design [[ord::get_db_block] getName]
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_OUT)/$design.v
puts "Wrote $::env(VIEWS_OUT)/$design.v"

# write the estimated parasitics
estimate_parasitics -placement -spef_file $::env(VIEWS_OUT)/$design.spef
puts "Wrote $::env(VIEWS_OUT)/$design.spef"
