# Scan chain stitching by location

# SCAN_DOMAINS lists each clock port with its number of chains, in chain order
# ("clk 8", or "clk 8 axi_clk 1" at the top). SCAN_EDGE is the edge that holds
# the scan ports, and every chain leaves it and returns to it. At the top,
# SCAN_TAIL names the last partition of each chain that already runs through
# partitions, and the top's own flops follow it.
set block [ord::get_db_block]
set edge $::env(SCAN_EDGE)
set domains $::env(SCAN_DOMAINS)
set tail_instance [expr {[info exists ::env(SCAN_TAIL)] ? $::env(SCAN_TAIL) : ""}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Follow a clock pin back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        if {[[$input getMTerm] getName] in {CLK A}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

# Remove a dead constant driver chain left behind on a scan output.
proc prune {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      prune $input
    }
  }
  odb::dbNet_destroy $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order one chain's flops so that it leaves the port edge and comes back.
proc loop_order {flops edge} {
  set along [expr {$edge in {west east} ? 0 : 1}]
  set across [expr {1 - $along}]
  set outward [expr {$edge in {west south} ? "-increasing" : "-decreasing"}]
  set inward [expr {$edge in {west south} ? "-decreasing" : "-increasing"}]
  set keyed {}
  foreach inst $flops {
    lappend keyed [list $inst {*}[center $inst]]
  }
  set keyed [lsort -integer -index [expr {$across + 1}] $keyed]
  set half [expr {[llength $keyed] / 2}]
  set out [lsort -integer $outward -index [expr {$along + 1}] [lrange $keyed 0 [expr {$half - 1}]]]
  set back [lsort -integer $inward -index [expr {$along + 1}] [lrange $keyed $half end]]
  set order {}
  foreach entry [concat $out $back] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# group the scan flops by clock port
set by_domain [dict create]
foreach {port count} $domains {
  dict set by_domain $port {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $by_domain $port]} {
    utl::error FLW 911 "Scan flop [$inst getName] is clocked from '$port', which has no chain."
  }
  dict lappend by_domain $port $inst
}

set chain 0
foreach {port count} $domains {
  # cut the domain into strips of equal flop count across the port edge
  set across [expr {$edge in {west east} ? 2 : 1}]
  set keyed {}
  foreach inst [dict get $by_domain $port] {
    lappend keyed [list $inst {*}[center $inst]]
  }
  set keyed [lsort -integer -index $across $keyed]
  set total [llength $keyed]

  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set flops {}
    foreach entry [lrange $keyed $first $last] {
      lappend flops [lindex $entry 0]
    }
    set order [loop_order $flops $edge]

    # Start after the last partition where the scan input already feeds the
    # partitions, as the RTL joins them, so that their scan inputs stay as
    # synthesized. Otherwise start at the scan input port.
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set head [$scan_in getNet]
    if {$head eq "NULL"} {
      set head [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $head
    }
    if {[llength [$head getITerms]] > 0} {
      set tail_pin [[$block findInst $tail_instance] findITerm "scan_out\[$chain\]"]
      set head [$tail_pin getNet]
      if {$head eq "NULL"} {
        set head [odb::dbNet_create $block "${tail_instance}_scan_out\[$chain\]"]
        $tail_pin connect $head
      }
    }

    # link the flops
    set net $head
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }

    # tail at the scan output port
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$old ne "NULL"} {
      prune $old
    }
    utl::info FLW 912 "Chain $chain on $port: [llength $order] flops."
    incr chain
  }
}
