# Koala-MIE top lane buffers

# Global routing has no layer over the MAC slab below M7, yet a net with pins
# in a lane beside it and pins beyond it gets a Steiner tree straight across,
# and repair places its buffers on that tree. In flow run 74, 70 line bus
# nets into u_bank0 and u_bank2 detoured over 300 um round the slab, and flat
# setup missed by 121.2 ps. Each such net gets a buffer at the slab's east
# end in every lane that it reaches, driving that lane's pins.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc slab_um {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

set slab [[$block findInst u_mac] getBBox]
set ::slab_east [$slab xMax]
set ::slab_south [$slab yMin]
set ::slab_north [$slab yMax]
set ::slab_tolerance [slab_um 0.5]
set lane_south [[[$block findInst u_bank2] getBBox] yMax]
set lane_north [[[$block findInst u_bank0] getBBox] yMin]
set ::lane_middle [dict create N [expr {($::slab_north + $lane_north) / 2}] S [expr {($lane_south + $::slab_south) / 2}]]
set ::split_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set ::split_count 0

# Locate a pin by its center
proc pin_center {object} {
  if {[string match "*dbBTerm*" $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  if {!$found} {
    lassign [[$object getInst] getLocation] x y
  }
  return [list $x $y]
}

# Box of the pins that a cell's signal nets reach, and the cell's center
proc pin_box {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [concat [$net getITerms] [$net getBTerms]] {
      if {[string match "*dbITerm*" $other] && [$other getInst] eq $inst} {
        continue
      }
      lassign [pin_center $other] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set box [$inst getBBox]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc box_distance {box} {
  lassign $box x_min y_min x_max y_max x y
  return [expr {max(0, $x_min - $x, $x - $x_max) + max(0, $y_min - $y, $y - $y_max)}]
}

# Take out the buffers that timing-driven placement left more than 20 um
# outside the box of their chain's driver and ends, the pins that the chain of
# buffers joins, and bring each port buffer into its box. In the release
# build's placement the buffer of scan_in[3] stood 276.6 um east of its port
# and of u_bank0's pin, both at the west edge, and 155 more buffers of the
# lanes' port nets stood up to 178 um east of their pins. The path from
# scan_in[3] missed setup by 66.6 ps after the tree. A test against each
# buffer's own nets misses a chain that runs away together: in flow run 111
# the west port's nets ran from their pins at the west edge through two or
# three such buffers near the east edge and back to the router, each buffer
# within 20 um of its neighbours (req_addr[9]: -96.83 ps after detailed
# placement), and 286 buffers, nearly all on the west request and scan inputs,
# stood 20 to 208 um outside their chain's box after global placement.
proc chain_net {inst direction} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {($direction eq "in" && [$iterm isInputSignal]) || ($direction eq "out" && [$iterm isOutputSignal])} {
      return $net
    }
  }
  return "NULL"
}

proc is_chain_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# The net at the head of a buffer's chain, walking back through buffers
proc chain_head {inst} {
  set seen [dict create]
  while {1} {
    set net [chain_net $inst in]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_chain_buffer $driver] || [dict exists $seen $driver]} {
      return $net
    }
    dict set seen $driver 1
    set inst $driver
  }
}

# The box of the pins that a chain joins: the head net's driver and every
# pin below it that is not a buffer's input. Empty when there is none.
proc chain_box {head} {
  set xs {}
  set ys {}
  set nets [list $head]
  set seen [dict create $head 1]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      lassign [pin_center $bterm] x y
      lappend xs $x
      lappend ys $y
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_chain_buffer $inst]} {
        set out [chain_net $inst out]
        if {$out ne "NULL" && ![dict exists $seen $out]} {
          dict set seen $out 1
          lappend nets $out
        }
      } elseif {!([$iterm isOutputSignal] && $net ne $head && [is_chain_buffer $inst])} {
        lassign [pin_center $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

set far_limit [slab_um 20]
set detours {}
set boxes [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set leaf [lindex [split $name /] end]
  if {!([string match wire* $leaf] || [string match place* $leaf]) || ![is_chain_buffer $inst]} {
    continue
  }
  set head [chain_head $inst]
  if {$head eq "NULL"} {
    continue
  }
  if {![dict exists $boxes $head]} {
    dict set boxes $head [chain_box $head]
  }
  set box [dict get $boxes $head]
  if {$box eq {}} {
    continue
  }
  set center [$inst getBBox]
  set x [expr {([$center xMin] + [$center xMax]) / 2}]
  set y [expr {([$center yMin] + [$center yMax]) / 2}]
  if {[box_distance [concat $box [list $x $y]]] > $far_limit} {
    lappend detours [get_cells $name]
  }
}
if {[llength $detours] > 0} {
  remove_buffers {*}$detours
}
utl::info FLW 982 "Placement buffers taken out more than 20 um outside their chain's pins: [llength $detours]."

# move each port buffer to the nearest point of its box
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {!([string match input* $name] || [string match output* $name]) ||
      ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [pin_box $inst]
  if {$box eq {} || [box_distance $box] <= $far_limit} {
    continue
  }
  lassign $box x_min y_min x_max y_max x y
  set target_x [expr {min(max($x, $x_min), $x_max)}]
  set target_y [expr {min(max($y, $y_min), $y_max)}]
  lassign [$inst getLocation] left bottom
  $inst setLocation [expr {$left + $target_x - $x}] [expr {$bottom + $target_y - $y}]
  incr moved
}
utl::info FLW 983 "Port buffers moved into the box of their pins: $moved."

# Remove the buffers that timing-driven placement kept west of the slab's
# east end, its long-wire buffers too. They stand on the trees across the
# slab: a line bus path of the first try ran east, through one of them in the
# north lane and back (-138.3 ps after detailed placement, flow run 76), and
# req_addr[19] ran from its pin to the slab's end, back to a wire buffer
# 3 um from the west edge and east again to the router (-94.0 ps after
# global routing, flow run 96).
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set leaf [lindex [split $name /] end]
  if {([string match place* $leaf] || [string match wire* $leaf]) && [string match BUF* [[$inst getMaster] getName]] &&
      [lindex [$inst getLocation] 0] < $::slab_east} {
    lappend kept [get_cells $name]
  }
}
if {[llength $kept] > 0} {
  remove_buffers {*}$kept
}
utl::info FLW 981 "Kept placement buffers taken out west of the slab's end: [llength $kept]."

# Locate a pin: west of the slab's east end or not, and north of the slab
# (N), south of it (S) or level with it (M)
proc pin_place {object} {
  if {[string match "*dbBTerm*" $object]} {
    set box [$object getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$object getAvgXY] found x y
    if {!$found} {
      lassign [[$object getInst] getLocation] x y
    }
  }
  set zone [expr {$x < $::slab_east - $::slab_tolerance ? "west" : "east"}]
  if {$y >= $::slab_north - $::slab_tolerance} {
    set side N
  } elseif {$y <= $::slab_south + $::slab_tolerance} {
    set side S
  } else {
    set side M
  }
  return [list $zone $side]
}

# Insert a buffer at the slab's east end in one lane for the given loads
proc lane_buffer {block net side loads} {
  set index $::split_count
  incr ::split_count
  set x [expr {$::slab_east + [slab_um 4] + ($index / 40 % 5) * [slab_um 2]}]
  set y [expr {[dict get $::lane_middle $side] + ($index % 40 - 20) * [slab_um 1]}]
  set name "slab_split_$index"
  set buffer [odb::dbInst_create $block $::split_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm Y] connect $out
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  return $out
}

# Split one net. Returns the nets of buffers that took over a lane driver's
# loads, which need a look of their own.
proc split_net {block net} {
  set driver ""
  set loads {}
  set ports 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "CLOCK" || [$mterm getSigType] eq "POWER" || [$mterm getSigType] eq "GROUND"} {
      return {}
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads [list $iterm {*}[pin_place $iterm]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    } else {
      lappend loads [list $bterm {*}[pin_place $bterm] port]
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    return {}
  }
  if {![string match "*dbBTerm*" $driver] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  lassign [pin_place $driver] driver_zone driver_side

  # hand a lane driver's other loads to the end of its lane
  if {$driver_zone eq "west" && $driver_side ne "M"} {
    set moved {}
    foreach load $loads {
      lassign $load object zone side port
      if {!($zone eq "west" && $side eq $driver_side)} {
        if {$port ne ""} {
          return {}
        }
        lappend moved $object
      }
    }
    if {[llength $moved] == 0} {
      return {}
    }
    return [list [lane_buffer $block $net $driver_side $moved]]
  }

  # buffer each lane's pins unless the rest of the net is clear of the slab
  # on that side
  foreach lane {N S} {
    set lane_loads {}
    set others [list $driver_side]
    set port_in_lane 0
    foreach load $loads {
      lassign $load object zone side port
      if {$zone eq "west" && $side eq $lane} {
        lappend lane_loads $object
        if {$port ne ""} {
          set port_in_lane 1
        }
      } else {
        lappend others $side
      }
    }
    if {[llength $lane_loads] == 0 || $port_in_lane} {
      continue
    }
    set apart 0
    foreach side $others {
      if {$side ne $lane} {
        set apart 1
      }
    }
    if {$apart} {
      lane_buffer $block $net $lane $lane_loads
    }
  }
  return {}
}

# split every signal net, then the nets handed on
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    lappend nets $net
  }
}
set pending $nets
while {[llength $pending] > 0} {
  set next {}
  foreach net $pending {
    lappend next {*}[split_net $block $net]
  }
  set pending $next
}
utl::info FLW 980 "Lane buffers at the MAC slab's east end: $::split_count."
