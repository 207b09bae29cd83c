# Partition clock pins ahead of the top's registers

set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Collect the nets of the register tree: the root net and every net that a
# clock buffer below it drives. Clock gates end the search.
proc tree_nets {root} {
  set nets [list $root]
  set pending [list $root]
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
      if {$next ne "NULL"} {
        lappend nets $next
        lappend pending $next
      }
    }
  }
  return $nets
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc clock_arrival {iterm} {
  estimate_parasitics -placement
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

# Read a partition's mean insertion delay at the slow corner, written with
# its timing view.
proc partition_insertion {master} {
  set path "$::env(KOALA_ROOT)/build/flow/$master/results/asap7/$master/base/${master}_slow.insertion"
  if {![file exists $path]} {
    utl::error FLW 951 "No insertion delay for $master: $path is missing."
  }
  set file [open $path]
  set line [gets $file]
  close $file
  if {![regexp {mean ([0-9.]+)} $line -> mean]} {
    utl::error FLW 952 "Cannot read the insertion delay in $path."
  }
  return $mean
}

proc mean_register_arrival {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match DFF* $master] || [string match SDF* $master]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

proc connect_input {buffer net} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
  }
}

proc new_buffer {block master name x y} {
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set units [$block getDbUnitsPerMicron]
set root [$block findNet [lindex $::koala_block_clocks 0 1]]
set tree [lrange [tree_nets $root] 1 end]
set tree_master [[[driver_pin [lindex $tree 0]] getInst] getMaster]
set register_mean [mean_register_arrival]
utl::info FLW 953 [format "Top register clock pins arrive at %.1f ps on average." $register_mean]

# Give each partition a clock buffer of its own just outside its edge nearest
# the clock pin, and aim the pin at the top's mean arrival less the
# partition's own insertion delay. A launch buffer beside the driver of a net
# of the top's tree drives the long wire to it, so that the tree's net sees
# only one local load. The port's own net is never used, since the port has
# only a small driver. The nets are ranked by a predicted arrival (the
# driver's arrival, both buffers and the wire), corrected after each measured
# try, and the best that is not late is padded with delay buffers.
set buffer_delay 35.0
set wire_delay_per_um 0.25
set delay_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set index 0
foreach entry $::koala_block_clocks {
  lassign $entry inst_name net_name
  set inst [$block findInst $inst_name]
  set clock_pin [$inst findITerm clk]
  set box [$clock_pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set macro [$inst getBBox]
  set offset [expr {3 * $units}]
  set edges [list \
    [list [expr {$pin_x - [$macro xMin]}] [expr {[$macro xMin] - $offset}] $pin_y] \
    [list [expr {[$macro xMax] - $pin_x}] [expr {[$macro xMax] + $offset}] $pin_y] \
    [list [expr {$pin_y - [$macro yMin]}] $pin_x [expr {[$macro yMin] - $offset}]] \
    [list [expr {[$macro yMax] - $pin_y}] $pin_x [expr {[$macro yMax] + $offset}]]]
  lassign [lindex [lsort -integer -index 0 $edges] 0] -> x y
  set buffer [new_buffer $block $tree_master "clkbuf_partition_$index" $x $y]
  set leaf_net [odb::dbNet_create $block "clknet_partition_$index"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm Y] connect $leaf_net
  $clock_pin connect $leaf_net
  set launch [new_buffer $block $tree_master "clkbuf_partition_${index}_launch" $x $y]
  set launch_net [odb::dbNet_create $block "clknet_partition_${index}_launch"]
  $launch_net setSigType CLOCK
  [$launch findITerm Y] connect $launch_net
  connect_input $buffer $launch_net

  set insertion [partition_insertion [[$inst getMaster] getName]]
  set target [expr {$register_mean - $insertion}]
  set candidates {}
  foreach net $tree {
    if {[string match clknet_partition_* [$net getName]]} {
      continue
    }
    set driver [driver_pin $net]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($units)}]
    set arrival [get_property [sta_pin $driver] arrival_max_rise]
    lappend candidates [list $net [expr {$arrival + $wire_delay_per_um * $distance}] $driver_x $driver_y]
  }

  # try four nets, correcting the prediction by the last measured error
  set correction [expr {2 * $buffer_delay}]
  set tried {}
  set best NULL
  for {set try 0} {$try < 4} {incr try} {
    set ranked {}
    foreach candidate $candidates {
      lassign $candidate net predicted driver_x driver_y
      if {[lsearch -exact $tried $net] >= 0} {
        continue
      }
      lappend ranked [list [expr {abs($predicted + $correction - $target)}] $net $predicted $driver_x $driver_y]
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] -> net predicted driver_x driver_y
    lappend tried $net
    connect_input $launch $net
    $launch setLocation $driver_x $driver_y
    set arrival [clock_arrival $clock_pin]
    set correction [expr {$arrival - $predicted}]
    set late [expr {$arrival > $target + 10.0}]
    if {$best eq "NULL" || ($best_late && !$late) ||
        ($best_late == $late && abs($arrival - $target) < abs($best_arrival - $target))} {
      set best [list $net $driver_x $driver_y]
      set best_arrival $arrival
      set best_late $late
    }
  }
  connect_input $launch [lindex $best 0]
  $launch setLocation [lindex $best 1] [lindex $best 2]

  # pad an early pin with delay buffers in front of its own buffer
  set pads 0
  set arrival $best_arrival
  while {$arrival < $target - 12.0 && $pads < 8} {
    set pad [new_buffer $block $delay_master "clkbuf_partition_${index}_pad_$pads" $x $y]
    set pad_net [odb::dbNet_create $block "clknet_partition_${index}_pad_$pads"]
    $pad_net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set feed [$iterm getNet]
      }
    }
    connect_input $pad $feed
    [$pad findITerm Y] connect $pad_net
    connect_input $buffer $pad_net
    set previous $arrival
    set arrival [clock_arrival $clock_pin]
    incr pads
    if {$arrival > $target + 12.0} {
      # the last pad overshoots: take it out again
      connect_input $buffer $feed
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $pad_net
      set arrival $previous
      incr pads -1
      break
    }
  }
  utl::info FLW 954 [format "%s clock pin arrives at %.1f ps against %.1f ps (insertion %.1f ps, %d delay buffers)." \
    $inst_name $arrival $target $insertion $pads]
  incr index
}
global_connect
utl::info FLW 955 "Hung $index partition clock pins on buffers of their own."
