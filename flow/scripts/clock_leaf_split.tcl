# Clock leaves split by distance

# The tree builder splits a net's sinks by count, so a few registers far from
# the rest can share a leaf buffer with them. At the top, 12 AXI registers on
# one leaf spread over 177 um, and their clock slew was 128 ps at the typical
# corner against a limit of 60 ps (flow run 42). Register and clock gate pins
# more than 80 um from their leaf buffer move to a buffer of the same size
# placed among them, fed from the leaf buffer's own input through a chain of
# repeaters. Leaves within that reach stayed under the limit in run 42.
source $::env(KOALA_SCRIPTS)/clock_hang.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set limit [expr {80.0 * $units}]

# far sinks of each leaf, in groups that span at most the limit
proc far_groups {sinks limit} {
  set groups {}
  set group {}
  set start 0
  foreach entry [lsort -integer -index 1 $sinks] {
    lassign $entry iterm x y
    if {[llength $group] > 0 && $x - $start > $limit} {
      lappend groups $group
      set group {}
    }
    if {[llength $group] == 0} {
      set start $x
    }
    lappend group $entry
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  return $groups
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    lappend leaves $inst
  }
}

set moved 0
set added 0
foreach leaf $leaves {
  set net [output_net $leaf]
  set feed [[$leaf findITerm A] getNet]
  if {$net eq "NULL" || $feed eq "NULL"} {
    continue
  }
  lassign [$leaf getLocation] leaf_x leaf_y
  set far {}
  foreach iterm [$net getITerms] {
    set sink [$iterm getInst]
    if {![$iterm isInputSignal] || !([is_register $sink] || [string match ICG* [[$sink getMaster] getName]])} {
      continue
    }
    lassign [$sink getLocation] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) > $limit} {
      lappend far [list $iterm $x $y]
    }
  }
  if {[llength $far] == 0} {
    continue
  }

  # one new leaf buffer for each group, at the group's centre
  set index 0
  foreach group [far_groups $far $limit] {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set prefix "[$leaf getName]_split_$index"
    set buffer [new_buffer $block [$leaf getMaster] $prefix $x $y]
    set leaf_net [new_clock_net $block "${prefix}_net"]
    [$buffer findITerm Y] connect $leaf_net
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $leaf_net
      incr moved
    }
    build_chain $block [$leaf getMaster] "${prefix}_feed" $feed $leaf_x $leaf_y $x $y [$buffer findITerm A]
    utl::info FLW 980 "Moved [llength $group] sinks of [$net getName] to $prefix."
    incr added
    incr index
  }
}
utl::info FLW 981 "Split $added clock leaves, moving $moved sinks."
