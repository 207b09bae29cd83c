# SRAM clock pins onto the register tree

set block [ord::get_db_block]

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match DFF* $master] || [string match SDF* $master]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Collect the leaf buffers below a clock net: buffers whose output drives
# register clock pins. Clock gates end the search, so gated leaves are left out.
proc register_leaf_buffers {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set next [output_net $inst]
      if {$next eq "NULL"} {
        continue
      }
      lappend pending $next
      foreach load [$next getITerms] {
        if {[$load isInputSignal] && [is_register [$load getInst]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

# the clock buffer that drives a net, if any
proc driver_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_arrival {iterm} {
  estimate_parasitics -placement
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Aim every SRAM clock pin at the registers' mean arrival.
set arrivals {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match DFF* $master] || [string match SDF* $master]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set target [mean $arrivals]
utl::info FLW 944 [format "Register clock pins arrive at %.1f ps on average." $target]

# Give each SRAM a buffer of its own near its clock pin, so that its pin load
# stays off the flops' leaves. Feed it from the net, among those one and two
# levels above the register leaf buffers nearest the pin, that brings the pin
# closest to the registers' mean arrival.
set attached 0
foreach entry $::koala_block_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm clk]
  lassign [pin_center $clock_pin] pin_x pin_y

  set ranked {}
  foreach leaf [register_leaf_buffers [$block findNet $net_name]] {
    lassign [$leaf getLocation] x y
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $leaf]
  }
  if {[llength $ranked] == 0} {
    utl::error FLW 943 "No register leaf found on $net_name for $inst_name."
  }
  set ranked [lsort -integer -index 0 $ranked]
  set candidates {}
  foreach item [lrange $ranked 0 7] {
    set feed [input_net [lindex $item 1]]
    set driver [driver_buffer $feed]
    foreach net [list $feed [expr {$driver eq "NULL" ? "NULL" : [input_net $driver]}]] {
      if {$net ne "NULL" && [lsearch -exact $candidates $net] < 0} {
        lappend candidates $net
      }
    }
  }
  set master [[lindex $ranked 0 1] getMaster]

  # Place the buffer just outside the SRAM's pin edge, which is west or east
  # with the macro's mirroring. Detailed placement legalizes it after timing
  # repair.
  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$attached"]
  set leaf_net [odb::dbNet_create $block "clknet_sram_$attached"]
  $leaf_net setSigType CLOCK
  set core [$block getCoreArea]
  set macro [$inst getBBox]
  set offset [expr {2 * [$block getDbUnitsPerMicron]}]
  if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
    set x [expr {max([$core xMin], [$macro xMin] - $offset)}]
  } else {
    set x [expr {min([$core xMax] - $offset, [$macro xMax] + $offset)}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $leaf_net
    } elseif {[$iterm isInputSignal]} {
      set buffer_input $iterm
    }
  }
  $clock_pin connect $leaf_net

  # try each feed and keep the best
  set best NULL
  set best_error 0
  foreach feed $candidates {
    if {[$buffer_input getNet] ne "NULL"} {
      $buffer_input disconnect
    }
    $buffer_input connect $feed
    set arrival [clock_arrival $clock_pin]
    set error [expr {abs($arrival - $target)}]
    if {$best eq "NULL" || $error < $best_error} {
      set best $feed
      set best_error $error
      set best_arrival $arrival
    }
  }
  $buffer_input disconnect
  $buffer_input connect $best
  utl::info FLW 945 [format "%s clock pin arrives at %.1f ps." $inst_name $best_arrival]
  incr attached
}
global_connect
utl::info FLW 942 "Hung $attached SRAM clock pins on buffers of their own at the register leaves' depth."
