# Placement gate for CI

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) 2_floorplan.sdc
set block [ord::get_db_block]
set failures 0

proc verdict {name problems} {
  global failures
  if {$problems == 0} {
    puts "CHECK PASS $name"
  } else {
    puts "CHECK FAIL $name ($problems)"
    incr failures
  }
}

# Read the committed constraints again, with every object query required to
# match, so that a constraint naming nothing stops the run.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::loose_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::loose_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      puts "  COMMAND $args matches nothing"
      incr ::unmatched
    }
    return $found
  }]
}
set ::unmatched 0
foreach sdc [list $::env(KOALA_SDC) $::env(SCAN_SDC)] {
  puts "Reading $sdc"
  if {[catch {read_sdc $sdc} message]} {
    puts "  $message"
    incr ::unmatched
  }
}
verdict "constraints match objects" $::unmatched

# every endpoint and port constrained
set clean [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock \
  -no_clock -unconstrained_endpoints -loops -generated_clocks]
verdict "no unconstrained endpoint, port, clock or loop" [expr {!$clean}]

# macros placed legally
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems 0
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "  $name is [$inst getPlacementStatus], not fixed"
    incr problems
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "  $name lies outside the core"
    incr problems
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "  $name is off the manufacturing grid"
    incr problems
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    puts "  $name is turned to [$inst getOrient]"
    incr problems
  }
  foreach other $macros {
    if {[$other getName] <= $name} {
      continue
    }
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
        [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      puts "  $name overlaps [$other getName]"
      incr problems
    }
  }
}
puts "  [llength $macros] macros"
verdict "macros fixed, inside the core, on grid, upright or mirrored, apart" $problems

# every supply pin on a supply net
set problems 0
set checked 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr checked
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$problems < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr problems
    }
  }
}
puts "  $checked supply pins"
# Cells are not on rows yet after global placement, so the grid is checked
# for its own continuity and pins, and each cell by its supply nets above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "  $net: $message"
    incr problems
  }
}
verdict "supply pins connected, grid whole" $problems

if {$failures > 0} {
  utl::error FLW 931 "$failures placement checks failed."
}
puts "All placement checks passed."
