# Flat timing of the whole hierarchy

# One sta session times one mode at one corner. The partitions enter as their
# own netlists and parasitics, so paths through u_bank0 to u_bank3 and u_mac
# are timed cell by cell. In the func mode the session also writes the core
# clock's latency at every sink for clock_latency.py.
set failures 0
proc fail {message} {
  global failures
  puts "FAIL flat timing: $message"
  incr failures
}
proc stop {message} {
  puts "FAIL flat timing: $message"
  exit 1
}

# check the inputs
foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP FLAT_BANK FLAT_MAC FLAT_TOP_SPEF FLAT_BANK_SPEF FLAT_MAC_SPEF FLAT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$mode ni {func shift}} {
  stop "mode '$mode' is neither func nor shift"
}
if {$corner ni {slow fast}} {
  stop "corner '$corner' is neither slow nor fast"
}
foreach name {FLAT_TOP FLAT_BANK FLAT_MAC FLAT_TOP_SPEF FLAT_BANK_SPEF FLAT_MAC_SPEF} {
  if {![file readable $::env($name)]} {
    stop "$name: no file $::env($name)"
  }
}
set root [file normalize [file dirname [info script]]/..]
set sdc_files [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) :
  "$root/flow/koala_mie/koala_mie.sdc $root/flow/koala_mie/koala_mie_scan.sdc"}]
foreach sdc $sdc_files {
  if {![file readable $sdc]} {
    stop "no constraint file $sdc"
  }
}
file mkdir $::env(FLAT_OUT)
set tag ${mode}_$corner
puts "Flat timing, mode $mode, $corner corner"

# read the corner's libraries, every threshold voltage and the SRAMs
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set process [expr {$corner eq "slow" ? "SS" : "FF"}]
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
    lassign [split $group _] name version
    lappend libs $lib_dir/asap7sc7p5t_${name}_${vt}_${process}_nldm_$version
  }
}
lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x28.lib
foreach lib $libs {
  if {![file readable $lib]} {
    stop "no Liberty file $lib"
  }
  read_liberty $lib
}

# link the top with the partitions' netlists
foreach name {FLAT_BANK FLAT_MAC FLAT_TOP} {
  puts "Reading $::env($name)"
  read_verilog $::env($name)
}
if {[catch {link_design koala_mie} message]} {
  stop "koala_mie does not link: $message"
}
set instances {u_bank0 koala_bank u_bank1 koala_bank u_bank2 koala_bank u_bank3 koala_bank u_mac koala_mac}
foreach {instance module} $instances {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] == 0} {
    stop "the top has no instance $instance"
  }
  set leaves [llength [get_cells -quiet $instance/*]]
  if {$leaves == 0} {
    stop "$instance ($module) holds no cell, so it is not linked to the partition's netlist"
  }
  puts "  $instance: $module, $leaves cells"
}
puts "Instances: [llength [get_cells -hierarchical -quiet *]]"

# read the parasitics, a partition's once for each instance
puts "Reading $::env(FLAT_TOP_SPEF)"
read_spef $::env(FLAT_TOP_SPEF)
foreach {instance module} $instances {
  set spef [expr {$module eq "koala_bank" ? $::env(FLAT_BANK_SPEF) : $::env(FLAT_MAC_SPEF)}]
  puts "Reading $spef for $instance"
  read_spef -path $instance $spef
}

# Count drivers without parasitics that drive a load. Drivers with no load
# (dummy clock loads, unused test inputs) are left unannotated by every
# extractor, so only loaded ones mean that a file was not applied.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] > 0} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] == 0 || $net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength [get_pins -quiet $loads -filter "is_hierarchical == 0"]] > 0} {
    lappend unannotated $name
  }
}
puts "Loaded drivers without parasitics: [llength $unannotated]"
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded drivers have no parasitics, first [lindex $unannotated 0]"
}

# read the top's constraints in the mode, with the tree built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
foreach sdc $sdc_files {
  puts "Reading $sdc"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every register behind a clock gate untimed in shift. Hold the
# scan flops' SE pins at 1 in place of the port and leave the gates' SE free,
# since a gate passes the clock either way while scan_en is 1.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach flop [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] {
    lappend scan_enables [get_pins [get_full_name $flop]/SE]
  }
  set_case_analysis 1 $scan_enables
  puts "Held SE at 1 on [llength $scan_enables] scan flops"
}

# Derate every cell and net by 5% either way. The SRAMs have a typical view
# only, used at both corners, so their cells get 10% as in the partition's
# own constraints.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# judge setup and hold
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e20} {
    fail "no constrained $check path"
    continue
  }
  set total [sta::total_negative_slack_cmd $side]
  set worst_ps [format %.1f [expr {$worst * 1e12}]]
  set total_ps [format %.1f [expr {$total * 1e12}]]
  puts "FIGURE flat_${check}_wns_ps_$tag $worst_ps"
  puts "FIGURE flat_${check}_tns_ps_$tag $total_ps"
  if {$worst < 0} {
    fail "$check WNS $worst_ps ps, TNS $total_ps ps in $mode at the $corner corner"
  }
  set report $::env(FLAT_OUT)/${check}_$tag.rpt
  sta::redirect_file_begin $report
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format full_clock_expanded -digits 1
  sta::redirect_file_end
  puts "Wrote $report"
}

# collect the flop and SRAM clock pins
set sinks [all_registers -clock_pins]
foreach sram [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
  set pin [get_pins [get_full_name $sram]/clk]
  if {[lsearch -exact $sinks $pin] < 0} {
    lappend sinks $pin
  }
}

# Write the slew at every pin of the clock tree, found along the clock path
# to each sink, for clock_slew.py. A sink that no clock reaches is untimed.
set tree {}
set unclocked {}
foreach pin $sinks {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  foreach tree_pin [$path pins] {
    dict set tree [get_full_name $tree_pin] $tree_pin
  }
}
puts "Clock sinks: [llength $sinks], without a clock arrival: [llength $unclocked]"
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] flop and SRAM clock pins see no clock, first [lindex $unclocked 0]"
}
set slew_file $::env(FLAT_OUT)/clock_pins_$tag.csv
set out [open $slew_file w]
puts $out "pin,slew_ps"
dict for {name pin} $tree {
  puts $out [format "%s,%.2f" $name [get_property $pin slew_max]]
}
close $out
puts "Wrote [dict size $tree] clock tree pins to $slew_file"

# Write the core clock's arrival at every flop and SRAM clock pin, early and
# late, in ps from the clock's edge at the port.
if {$mode eq "func"} {
  set latency_file $::env(FLAT_OUT)/clock_sinks_$corner.csv
  set out [open $latency_file w]
  puts $out "pin,cell,clock,early_ps,late_ps"
  set written 0
  foreach pin $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      fail "[get_full_name $pin] is clocked by [llength $clocks] clocks"
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$early eq "NULL" || $late eq "NULL"} {
      fail "no clock arrival at [get_full_name $pin]"
      continue
    }
    puts $out [format "%s,%s,%s,%.2f,%.2f" [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name] \
      [get_full_name $clocks] [expr {[$early arrival] * 1e12}] [expr {[$late arrival] * 1e12}]]
    incr written
  }
  close $out
  puts "Wrote $written clock sinks to $latency_file"
}

# Write the boundary times of every partition port for port_budgets.py when
# FLAT_PORTS is 1. Hierarchical pins have no timing vertex, so an input is
# timed at its first cells inside the partition and an output at the
# partition's own driver. Both count from the partition's mean clock arrival,
# taken over its flops as at_mean_arrival takes it in the partition's session.
if {[info exists ::env(FLAT_PORTS)] && $::env(FLAT_PORTS) eq "1"} {
  set period_ps [expr {[get_property [get_clocks clk] period]}]
  set port_file $::env(FLAT_OUT)/ports_$tag.csv
  set out [open $port_file w]
  puts $out "instance,module,port,direction,mean_ps,arrival_max_ps,arrival_min_ps,required_max_ps,required_min_ps,far_end"
  set written 0
  foreach {instance module} $instances {

    # find the partition's mean clock arrival
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
      set name [get_full_name $pin]
      if {![string match $instance/* $name]} {
        continue
      }
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match fakeram* $master] || [string match ICG* $master]} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
      set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$early eq "NULL" || $late eq "NULL"} {
        continue
      }
      set total [expr {$total + ([$early arrival] + [$late arrival]) * 0.5e12}]
      incr count
    }
    if {$count == 0} {
      fail "$instance has no clocked flop"
      continue
    }
    set mean [expr {$total / $count}]
    puts [format "  %s: mean clock arrival %.1f ps over %d flops" $instance $mean $count]

    # time each port at its leaf pins
    foreach boundary [get_pins $instance/*] {
      set port [string range [get_full_name $boundary] [string length $instance/] end]
      set direction [get_property $boundary direction]
      if {$port eq "clk"} {
        continue
      }
      set scan_port [expr {[string match scan_* $port] || $port eq "test_mode"}]
      if {$scan_port != ($mode eq "shift")} {
        continue
      }
      set inside {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/$port]] {
        if {![get_property $pin is_hierarchical]} {
          lappend inside $pin
        }
      }
      set far {}
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $boundary]] {
        if {[get_full_name $pin] ne [get_full_name $boundary]} {
          lappend far [get_full_name $pin]
        }
      }
      set arrival_max -1e30
      set arrival_min 1e30
      set required_max 1e30
      set required_min -1e30
      set want [expr {$direction eq "input" ? "input" : "output"}]
      foreach pin $inside {
        if {[get_property $pin direction] ne $want} {
          continue
        }
        set vertex [lindex [$pin vertices] 0]
        foreach edge {rise fall} {
          set late [sta::vertex_worst_arrival_path_rf $vertex $edge max]
          set early [sta::vertex_worst_arrival_path_rf $vertex $edge min]
          if {$late eq "NULL" || $early eq "NULL"} {
            continue
          }
          set late_ps [expr {[$late arrival] * 1e12}]
          set early_ps [expr {[$early arrival] * 1e12}]
          set arrival_max [expr {max($arrival_max, $late_ps)}]
          set arrival_min [expr {min($arrival_min, $early_ps)}]
          set setup_slack [get_property $pin slack_max_$edge]
          set hold_slack [get_property $pin slack_min_$edge]
          if {abs($setup_slack) < 1e6} {
            set required_max [expr {min($required_max, $late_ps + $setup_slack)}]
          }
          if {abs($hold_slack) < 1e6} {
            set required_min [expr {max($required_min, $early_ps - $hold_slack)}]
          }
        }
      }
      set values {}
      foreach value [list $arrival_max $arrival_min $required_max $required_min] {
        lappend values [expr {abs($value) > 1e29 ? "" : [format %.2f $value]}]
      }
      puts $out [format "%s,%s,%s,%s,%.2f,%s,%s" $instance $module $port $direction $mean [join $values ,] [join $far " "]]
      incr written
    }
  }
  close $out
  puts [format "Wrote %d partition ports to %s (period %.1f ps)" $written $port_file $period_ps]
}

if {$failures > 0} {
  puts "FAIL flat timing $mode $corner: $failures problems"
  exit 1
}
puts "PASS flat timing $mode $corner"
exit 0
