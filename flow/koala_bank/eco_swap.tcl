# Threshold swaps on the routed bank

# Swap each listed cell to another threshold flavor of the same size. The
# footprint and pins stay, so the wires stay as they are.
set block [ord::get_db_block]
foreach swap $::env(KOALA_ECO_SWAPS) {
  lassign [split $swap :] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 990 "No cell $name or no master $master_name to swap."
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    utl::error FLW 991 "[$old getName] and $master_name differ in size."
  }
  $inst swapMaster $master
  utl::info FLW 992 "Swapped $name from [$old getName] to $master_name."
}
