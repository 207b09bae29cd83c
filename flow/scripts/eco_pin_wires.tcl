# Wires that reach a pin away from its access point

# The detailed router works in windows of whole gcells. From its second pass
# on, a window takes in the pin of every wire end that lies inside it or on
# its edge, and stops with DRT-1231 when none of that pin's access points lies
# inside as well. The full route cuts its wires at the windows' edges, so a
# wire that runs along a pin's own shape from an access point can end on that
# pin exactly on a gcell line. When a later window of the ECO's route has its
# edge on that line, the window beyond it fails, whether or not a cell near
# the pin changed. Destroy the wires of such nets, so that the router connects
# them again at their access points from their global route.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set columns [$grid getGridX]
set rows [$grid getGridY]
set column_lines [dict create]
foreach x $columns {
  dict set column_lines $x 1
}
set row_lines [dict create]
foreach y $rows {
  dict set row_lines $y 1
}

# collect each net's pins with their preferred access point
set end_decode $odb::dbWireDecoder_END_DECODE
set decoder [odb::dbWireDecoder]
set off_access [dict create]
set scanned 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set points [$iterm getPrefAccessPoints]
    if {[llength $points] == 0} {
      continue
    }
    set inst [$iterm getInst]
    set bbox [$inst getBBox]
    lassign [[lindex $points 0] getPoint] offset_x offset_y
    switch [$inst getOrient] {
      R0 {
        set x [expr {[$bbox xMin] + $offset_x}]
        set y [expr {[$bbox yMin] + $offset_y}]
      }
      MX {
        set x [expr {[$bbox xMin] + $offset_x}]
        set y [expr {[$bbox yMax] - $offset_y}]
      }
      MY {
        set x [expr {[$bbox xMax] - $offset_x}]
        set y [expr {[$bbox yMin] + $offset_y}]
      }
      R180 {
        set x [expr {[$bbox xMax] - $offset_x}]
        set y [expr {[$bbox yMax] - $offset_y}]
      }
      default {
        continue
      }
    }
    set pin_box [$iterm getBBox]
    lappend pins [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax] \
      $x $y $iterm]
  }
  if {[llength $pins] == 0} {
    continue
  }
  incr scanned

  # flag wire points on a pin and a gcell line but off its access point
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $end_decode} {
    set point [$decoder getPoint]
    if {[llength $point] < 2} {
      continue
    }
    lassign $point x y
    foreach pin $pins {
      lassign $pin x_min y_min x_max y_max ap_x ap_y iterm
      if {$x < $x_min || $x > $x_max || $y < $y_min || $y > $y_max} {
        continue
      }
      set on_line [expr {[dict exists $column_lines $x] || [dict exists $row_lines $y]}]
      if {$on_line && ($x != $ap_x || $y != $ap_y)} {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        dict set off_access [$net getName] $name
      }
    }
  }
}

# destroy the flagged nets' wires
dict for {net_name pin_name} $off_access {
  utl::info FLW 972 "Net $net_name reaches $pin_name away from its access point."
  odb::dbWire_destroy [[$block findNet $net_name] getWire]
}
utl::info FLW 973 "Removed the wires of [dict size $off_access] of $scanned routed nets that reach a pin away from its access point."
