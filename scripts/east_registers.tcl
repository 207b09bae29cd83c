# East port registers at their pins (placement trial)

# Sourced as PRE_GLOBAL_PLACE_TCL, it stands each east port register at the
# east edge beside its port's pin, FIRM (fixed) while global placement places the
# rest around it. Sourced again as POST_GLOBAL_PLACE_TCL, it frees them for
# detailed placement. The trial is run as its own flow variant; the flow's
# own settings leave both hooks alone.
source $::env(KOALA_FLOW)/koala_mie/east_ports.tcl
set block [ord::get_db_block]
if {![info exists ::east_fixed]} {
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set edge [expr {[$core xMax] - 2 * $dbu}]
  set ::east_fixed {}
  set row_edge [dict create]
  dict for {name port} [east_port_registers] {
    set inst [$block findInst $name]
    lassign [east_pin_center $block $port] x y
    set row [expr {max(0, ($y - [$core yMin]) / $row_height)}]
    if {![dict exists $row_edge $row]} {
      dict set row_edge $row $edge
    }
    set right [dict get $row_edge $row]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$right - $width}] [expr {[$core yMin] + $row * $row_height}]
    $inst setPlacementStatus FIRM
    dict set row_edge $row [expr {$right - $width}]
    lappend ::east_fixed $inst
  }
  utl::info FLW 990 "Fixed [llength $::east_fixed] east port registers beside their pins."
} else {
  foreach inst $::east_fixed {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 991 "Freed [llength $::east_fixed] east port registers."
  source $::env(KOALA_SCRIPTS)/supply_connect.tcl
}
