# Koala-MIE top: keep nets off the MAC slab

# The MAC slab fills the west end of the band between the bank rows, with a
# lane above and below it, and global routing has no layer over it below M7.
# A net with pins in a lane and other pins beyond the slab gets a Steiner
# tree straight across the slab, and repair then places its buffers on that
# tree. In flow run 74, 70 of the 1,023 top nets that reach a line_data pin of
# u_bank0 or u_bank2 were routed over 300 um round the slab's east end, and
# the worst reached u_bank2 with 1,008 ps of slew, from a buffer at
# (28, 248) um on the far side of the slab, directly above the pin at
# (27, 157) um: flat setup -121.2 ps at SS.
#
# Before the first repair, each such net gets one buffer for each lane that
# it reaches: the buffer stands at the slab's east end in that lane and
# drives the net's pins in that lane, so that every tree below it stays in
# the lane. A driver in a lane first hands its other loads to a buffer at the
# east end of its own lane. Repair later buffers the lane nets along the lane.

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

# Take out the buffers that timing-driven placement kept west of the slab's
# east end. They stand on the trees across the slab, and a line bus path of
# the first try ran from the east through one of them in the north lane and
# back, to -138.3 ps after detailed placement. Repair below buffers again.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match place* [lindex [split $name /] end]] && [string match BUF* [[$inst getMaster] getName]] &&
      [lindex [$inst getLocation] 0] < $::slab_east} {
    lappend kept [get_cells $name]
  }
}
if {[llength $kept] > 0} {
  remove_buffers {*}$kept
}
utl::info FLW 981 "Kept placement buffers taken out west of the slab's end: [llength $kept]."

# Where a pin stands: west of the slab's east end or not, and north of the
# slab (N), south of it (S) or level with it (M).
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

# A buffer at the slab's east end in one lane, driven from the net, that
# takes over the given loads. Returns its output net.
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

# Split one net, as the header describes. Returns the nets that still need a
# look, those of a buffer that took over a lane driver's loads.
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

  # A driver in a lane keeps its own lane's pins west of the slab's end and
  # hands every other load to a buffer at the end of that lane.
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

  # A driver east of the slab, or level with it: each lane's pins west of the
  # slab's end get a buffer of their own unless every other pin of the net
  # stands clear of the slab on that lane's side.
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
