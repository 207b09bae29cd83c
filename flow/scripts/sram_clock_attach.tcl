# SRAM clock pins onto register leaves

set block [ord::get_db_block]

# Collect the leaf nets below a clock net: nets whose loads are sinks rather
# than clock buffers.
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match "clkbuf*" [$inst getName]] || [string match "BUF*" [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# hang each SRAM on the nearest leaf of the tree that fed it
set attached 0
foreach entry $::koala_sram_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  lassign [$inst getLocation] x y
  set best NULL
  set best_distance 0
  foreach leaf [clock_leaves $root] {
    set location [driver_location $leaf]
    if {$location eq ""} {
      continue
    }
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    set best $root
  }
  [$inst findITerm clk] connect $best
  incr attached
}
utl::info FLW 942 "Hung $attached SRAM clock pins on register leaves."
