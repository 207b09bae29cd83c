# West request registers at the north lane's east end (placement trial)

# The west request pins stand at the west edge in the lane north of the MAC
# slab, and the router's input and skid registers took their places among the
# router's logic, about 270 um of wire from the pins. The port paths then used
# up to 531 ps of the 550 ps that the 500 ps input budget leaves them, through
# two wire buffers, the lane buffer at the slab's end, a placement buffer and
# the two mux levels ahead of each register (flow run 110, estimated wires
# after detailed placement). The registers' outputs feed the region check and
# the issue choice, which have a whole cycle.
#
# The trial ran it as the top's POST_GLOBAL_PLACE_TCL (runs/top_west_port.rst).
# The move made the worst port path worse, since the registers' load enable
# then crossed the same distance, and the flow does not use it.
#
# Sourced after global placement, this script moves the data registers of
# the input register and the skid entry, with the two mux levels ahead of
# each, into a box at the lane's east end, and joins new cells to the grid as
# the other levels' hook does. Repair and detailed placement then treat them
# as any cell. A fence during global placement made the placer diverge
# (GPL-0304: the fence's region read a negative utilization).

set block [ord::get_db_block]
proc request_register {inst} {
  set leaf [$inst getName]
  foreach pattern {u_router/head_addr* u_router/head_update* u_router/head_id*
                   u_router/skid_addr* u_router/skid_update* u_router/skid_id*} {
    if {[string match $pattern $leaf]} {
      return 1
    }
  }
  return 0
}

# The combinational router cell that drives an input pin of inst, when it
# drives only a few loads; control nets such as the skid select stay out.
proc mux_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] > 5} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master getType] ne "CORE" ||
          ![string match u_router/* [$inst getName]]} {
        return ""
      }
      return $inst
    }
  }
  return ""
}

set members {}
foreach inst [$block getInsts] {
  if {![request_register $inst] || ![[$inst getMaster] isSequential]} {
    continue
  }
  lappend members $inst
  # the register's data pin, then the mux ahead of it, two levels deep
  set level [list $inst]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach cell $level {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set name [[$iterm getMTerm] getName]
        if {$depth == 0 && $name ne "D"} {
          continue
        }
        set driver [mux_driver $iterm]
        if {$driver ne "" && [lsearch -exact $members $driver] < 0} {
          lappend members $driver
          lappend next $driver
        }
      }
    }
    set level $next
  }
}

# a 12 x 22 um box 2 um east of the slab, centered in the north lane
set units [$block getDbUnitsPerMicron]
set slab [[$block findInst u_mac] getBBox]
set lane_top [[[$block findInst u_bank0] getBBox] yMin]
set middle [expr {([$slab yMax] + $lane_top) / 2}]
set x_min [expr {[$slab xMax] + 2 * $units}]
set x_max [expr {$x_min + 12 * $units}]
set y_min [expr {$middle - 11 * $units}]
set y_max [expr {$middle + 11 * $units}]

# rows of eight cells, 1.5 um apart, from the box's south west corner
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members] {
  set x [expr {$x_min + ($index % 8) * 3 * $units / 2}]
  set y [expr {$y_min + ($index / 8) * 4 * $units / 5}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr index
}
utl::info FLW 989 "West request registers and muxes moved: [llength $members] cells in\
  ([ord::dbu_to_microns $x_min], [ord::dbu_to_microns $y_min]) to\
  ([ord::dbu_to_microns $x_max], [ord::dbu_to_microns $y_max]) um."
source $::env(KOALA_SCRIPTS)/supply_connect.tcl
