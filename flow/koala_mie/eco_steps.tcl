# Timing ECO steps of the top, sourced by the level-independent ECO script

# Edits ahead of the repair.
# 1. Every signal input port reaches the logic through a buffer. The
#    placement-buffer step took out the only buffers of scan_in[5] and
#    scan_in[6], which then met u_bank0 with no buffer (flow run 86). A port
#    net with any load that is not a buffer gets one at the port.
# 2. Clock pins over the slew bound get a buffer of their own beside them.
#    One sequencer INIT register (u_sequencer/u_init/level_count[103]) hangs
#    on the gated branch's first-level net 63 um from its driver and read
#    77.3 ps at TT against sign-off's 60 ps, 83.4 ps at SS, with 2 more pins
#    over (flow run 85's tree). The bound is taken at SS, 8% above TT on that
#    pin, with some margin: 58 ps at SS.
set ::eco_port_buffer BUFx4_ASAP7_75t_R
set ::eco_clock_buffer BUFx4_ASAP7_75t_L
set ::eco_clock_slew_bound 58.0

proc ::eco_edits {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]

  # port buffers
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $dbu), [$core xMax] - $dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $dbu), [$core yMax] - $dbu)}]
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $::eco_port_buffer \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_port_$name -net_name eco_port_$name
    utl::info FLW 981 "Port [$bterm getName] had a load without a buffer: eco_port_$name."
    incr count
  }
  utl::info FLW 982 "Buffered $count input ports."

  # clock pins over the slew bound, by driving net
  set over [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $::eco_clock_slew_bound} {
      set net [get_full_name [get_nets -of_objects $pin]]
      dict lappend over $net $pin
      utl::info FLW 983 "Clock pin [get_full_name $pin] slews [format %.1f $slew] ps on $net."
    }
  }
  set index 0
  dict for {net pins} $over {
    set xs 0
    set ys 0
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [$inst getLocation] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set n [llength $pins]
    insert_buffer -net [get_nets $net] -load_pins $pins -buffer_cell $::eco_clock_buffer \
      -location [list [expr {$xs / $n / double($dbu)}] [expr {$ys / $n / double($dbu)}]] \
      -buffer_name eco_clock_$index -net_name eco_clock_$index
    utl::info FLW 984 "Clock net $net: $n pins moved to eco_clock_$index."
    incr index
  }
  utl::info FLW 985 "Gave [dict size $over] clock nets a buffer for their pins over the slew bound."

  # free the hold cell for the repair
  unset_dont_use [get_lib_cells */$::env(KOALA_HOLD_CELL)]
}
