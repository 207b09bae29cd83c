# East interface figures of a placed top

# Report where the east port registers stand, how far each is from its pin,
# how full the band and the east strips are, and the placed slack.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(KOALA_FLOW)/koala_mie/east_ports.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# band and strips
set band_low [[[$block findInst u_bank2] getBBox] yMax]
set band_high [[[$block findInst u_bank0] getBBox] yMin]
set strip_west [[[$block findInst u_bank1] getBBox] xMax]
set boxes [dict create \
  band [list [$core xMin] $band_low [$core xMax] $band_high] \
  strip_north [list $strip_west $band_high [$core xMax] [$core yMax]] \
  strip_south [list $strip_west [$core yMin] [$core xMax] $band_low]]

# distance from each register to its pin
set registers [east_port_registers]
set count 0
set total 0
set longest 0
set where [dict create band 0 strip_north 0 strip_south 0 other 0]
dict for {name port} $registers {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  lassign [east_pin_center $block $port] px py
  set distance [expr {abs($px - $x) + abs($py - $y)}]
  incr count
  incr total $distance
  set longest [expr {max($longest, $distance)}]
  set area other
  dict for {box_name box} $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area $box_name
      break
    }
  }
  dict incr where $area
}
utl::info FLW 992 [format "East port registers: %d, pin to register %.1f um on average, %.1f um at most, %.0f um in all." \
  $count [expr {$total / double($count) / $dbu}] [expr {$longest / double($dbu)}] [expr {$total / double($dbu)}]]
utl::info FLW 993 "East port registers by area: $where"

# density of the top's own cells in each area
dict for {box_name box} $boxes {
  lassign $box x0 y0 x1 y1
  set cell_area 0
  set blocked 0
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    set w [expr {min([$inst_box xMax], $x1) - max([$inst_box xMin], $x0)}]
    set h [expr {min([$inst_box yMax], $y1) - max([$inst_box yMin], $y0)}]
    if {$w <= 0 || $h <= 0} {
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      incr blocked [expr {$w * $h}]
    } else {
      incr cell_area [expr {$w * $h}]
    }
  }
  set free [expr {double($x1 - $x0) * ($y1 - $y0) - $blocked}]
  utl::info FLW 994 [format "%s: %.0f um2 of cells in %.0f um2 free, %.1f%%." $box_name \
    [expr {$cell_area / double($dbu * $dbu)}] [expr {$free / ($dbu * $dbu)}] [expr {100.0 * $cell_area / $free}]]
}

# placed slack at SS
estimate_parasitics -placement
report_worst_slack -max -digits 2
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 2
