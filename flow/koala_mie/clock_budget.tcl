# Koala-MIE top clock budget

source $::env(KOALA_SCRIPTS)/clock_hang.tcl
set block [ord::get_db_block]

# Read a partition's insertion delay span at the slow corner from the first
# line of the file written beside its timing view.
proc partition_span {master} {
  set path ""
  foreach view $::env(ADDITIONAL_LIBS) {
    if {[file tail $view] eq "${master}_slow.lib"} {
      set path [file rootname $view].insertion
    }
  }
  if {$path eq "" || ![file exists $path]} {
    utl::error FLW 951 "No insertion delay for $master: $path is missing."
  }
  set file [open $path]
  set line [gets $file]
  close $file
  if {![regexp {min ([0-9.]+) mean ([0-9.]+) max ([0-9.]+)} $line -> low mean high]} {
    utl::error FLW 952 "Cannot read the insertion delay in $path."
  }
  return [list $low $high]
}

# Collect the register clock pins below a net, through clock buffers,
# inverters and clock gates.
proc register_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[is_register $inst]} {
        lappend sinks [sta_pin $iterm]
      } elseif {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      }
    }
  }
  return $sinks
}

# Insert a chain of pads between a net and some of its loads, at (x, y).
# Returns the pads, the last one nearest the loads.
proc pad_loads {block master prefix iterms count x y} {
  set net [[lindex $iterms 0] getNet]
  set pads {}
  for {set step 0} {$step < $count} {incr step} {
    set name "${prefix}_$step"
    while {[$block findInst $name] ne "NULL"} {
      append name _
    }
    set pad [new_buffer $block $master $name $x $y]
    connect_input $pad $net
    set net [new_clock_net $block "${name}_net"]
    [$pad findITerm Y] connect $net
    lappend pads $name
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $pads
}

# Take out the pad that drives a cell's input
proc unpad {block name iterm} {
  set pad [$block findInst $name]
  set net [output_net $pad]
  $iterm disconnect
  $iterm connect [[$pad findITerm A] getNet]
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
}

# Release the clock gates that the trunk script held in place
foreach entry $::koala_clock_taps {
  if {[lindex $entry 2] eq "gate"} {
    [$block findInst [lindex $entry 0]] setPlacementStatus PLACED
  }
}

# Collect the branches to budget: each tap with the pins that it clocks and
# the offset that its arrival must make up. A partition pin must come early
# by the middle of its own insertion span, and by the level's allowance for
# a branch whose routed wires come out slower than the estimate
# (KOALA_CLOCK_ALLOWANCE, ps by partition master).
set allowances [dict create {*}[env_var_or_empty KOALA_CLOCK_ALLOWANCE]]
set branches {}
foreach entry $::koala_clock_taps {
  lassign $entry name pin kind members
  set tap [$block findInst $name]
  if {$kind eq "partition"} {
    set pins {}
    foreach member $members {
      lappend pins [sta_pin [[$block findInst $member] findITerm clk]]
    }
    set master [[[$block findInst [lindex $members 0]] getMaster] getName]
    lassign [partition_span $master] low high
    set offset [expr {($low + $high) / 2.0}]
    if {[dict exists $allowances $master]} {
      set offset [expr {$offset + [dict get $allowances $master]}]
    }
  } else {
    set pins [register_sinks [output_net $tap]]
    set offset 0.0
  }
  lappend branches [list $name $pin $kind $pins $offset]
}

# Hold every register clock other than the core clock to the same target, so
# that paths between the synchronous domains see no skew.
set root [[$block findBTerm clk] getNet]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq $root} {
      continue
    }
    set loads {}
    foreach iterm [[$port getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 956 "[get_full_name $source] drives [llength $loads] cells, not one tree root."
    }
    lappend branches [list [[lindex $loads 0] getName] A clock [register_sinks [$port getNet]] 0.0]
  }
}

# Measure each branch's arrival with its offset, in ps
proc branch_arrivals {branches} {
  estimate_parasitics -placement
  set arrivals {}
  foreach branch $branches {
    lassign $branch name pin kind pins offset
    lappend arrivals [expr {[mean_arrival $pins] + $offset}]
  }
  return $arrivals
}

# Aim every branch at the latest arrival that any branch reaches without
# pads, so that none has to be made faster. The arrivals are those of the
# slow corner.
set arrivals [branch_arrivals $branches]
set natural $arrivals
set target [tcl::mathfunc::max {*}$arrivals]
utl::info FLW 957 [format "Clock target %.1f ps: top registers' mean arrival, and partition pins early by their insertion." $target]

# Pads are of the tree's own threshold voltage, so that a padded branch
# keeps its balance at the fast corner, where RVT pads gain more than the
# LVT tree.
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Pad every branch toward the target in rounds. Each branch learns its own
# pad's delay from its last round, since a pad ahead of a partition branch
# drives another load than one ahead of a tap. The first round stays short
# of the target, and a later one moves a branch only where it misses by more
# than 0.6 of a pad, since a move shifts the other loads of its net.
set pads [lrepeat [llength $branches] {}]
set delays [lrepeat [llength $branches] 25.0]
for {set round 0} {$round < 6} {incr round} {
  set before [branch_arrivals $branches]
  set added [lrepeat [llength $branches] 0]
  set index 0
  foreach branch $branches arrival $before delay $delays {
    lassign $branch name pin
    set inst [$block findInst $name]
    set need [expr {$target - $arrival}]
    set count [expr {int(round($need / $delay))}]
    if {$round == 0} {
      set count [expr {int(floor(0.7 * $need / $delay))}]
    } elseif {abs($need) < 0.6 * $delay} {
      set count 0
    }
    set count [expr {max($count, -[llength [lindex $pads $index]])}]
    if {$count > 0} {
      lassign [$inst getLocation] x y
      # Flat names, since a pad named after a path into a module reads as
      # a net inside it, and the timer then finds none of its parasitics.
      set new [pad_loads $block $pad_master "clkpad_[string map {clkbuf_ {} \\ {} / _ [ _ ] _ . _} $name]" \
        [list [$inst findITerm $pin]] $count $x $y]
      lset pads $index [concat [lindex $pads $index] $new]
    }
    for {set step 0} {$step < -$count} {incr step} {
      unpad $block [lindex $pads $index end] [$inst findITerm $pin]
      lset pads $index [lrange [lindex $pads $index] 0 end-1]
    }
    lset added $index $count
    incr index
  }
  set changes 0
  foreach count $added {
    incr changes [expr {abs($count)}]
  }
  if {$changes == 0} {
    break
  }
  set after [branch_arrivals $branches]
  set index 0
  foreach old $before new $after count $added {
    if {$count != 0 && ($new - $old) / $count > 10.0 && ($new - $old) / $count < 50.0} {
      lset delays $index [expr {($new - $old) / $count}]
    }
    incr index
  }
  set errors {}
  foreach arrival $after {
    lappend errors [expr {$arrival - $target}]
  }
  utl::info FLW 959 [format "Round %d moved %d pads. Branches land from %.1f to %.1f ps of the target." \
    $round $changes [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
}

# Report every branch against its budget
set arrivals [branch_arrivals $branches]
foreach branch $branches arrival $arrivals unpadded $natural padding $pads {
  lassign $branch name pin kind pins offset
  utl::info FLW 960 [format "%-24s %-9s %5d sinks, %6.1f ps unpadded, %2d pads, %6.1f ps, budget %6.1f ps" \
    $name $kind [llength $pins] [expr {$unpadded - $offset}] [llength $padding] [expr {$arrival - $offset}] \
    [expr {$target - $offset}]]
}
set errors {}
foreach arrival $arrivals {
  lappend errors [expr {$arrival - $target}]
}
utl::info FLW 961 [format "Branches land from %.1f to %.1f ps of the target." \
  [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
global_connect

# free the hold cell for the repair that follows
unset_dont_use [get_lib_cells */$::env(KOALA_HOLD_CELL)]
