# Timing ECO steps of the top, sourced by the level-independent ECO script

# Setup uncertainty at the registers behind the partitions' outputs. In the
# flow's mode the level's constraints give those clock pins 18 ps of hold
# uncertainty of their own, and OpenSTA then takes the pin's setup
# uncertainty, which nothing sets, in place of the clocks' 33 ps: the flow
# timed the victim merge from u_bank0 at +16.4 ps where sign-off, whose modes
# leave the pins alone, read -16.6 ps (flow run 86). The ECO gives the same
# pins the clocks' setup uncertainty back. The pins are found as the level's
# constraints find them.
proc ::eco_constraints {} {
  set partition_outputs [get_pins -quiet -of_objects [get_cells -quiet {u_bank0 u_bank1 u_bank2 u_bank3 u_mac}] \
    -filter "direction == output"]
  set capture_clock_pins {}
  foreach endpoint [get_fanout -from $partition_outputs -endpoints_only -flat] {
    if {[get_property $endpoint is_port]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $endpoint]]/CLK]
    if {[llength $clock_pin] > 0} {
      lappend capture_clock_pins $clock_pin
    }
  }
  set capture_clock_pins [lsort -unique $capture_clock_pins]
  if {[llength $capture_clock_pins] == 0} {
    utl::error FLW 986 "No register behind a partition output."
  }
  set_clock_uncertainty -setup 33 $capture_clock_pins
  utl::info FLW 987 "Setup uncertainty of 33 ps on [llength $capture_clock_pins] clock pins behind partition outputs."
}

# Parasitics as sign-off extracts them. The flow's extraction reads the
# technology's vias with no resistance, since the kit's technology LEF gives
# none, while sign-off gives each cut layer the resistance that the platform's
# layer RC settings use for estimates (17.2 ohm on V1 to V3, 11.8 on V4 and V5,
# 8.2 on V6 and V7, 6.3 above). On the release build the flow's final report
# read setup -2.97 ps after the ECO, and sign-off -16.6 ps on the victim merge
# from u_bank0, which the flow's extraction did not list among its worst
# twelve endpoints (flow run 86). The same extraction serves every corner, as
# in sign-off.
proc ::eco_parasitics {} {
  # OpenRCX reorders the wires of the database that it extracts, and the
  # detailed router then found 201 reversed path segments and broken nets
  # and crashed (flow run 87's first try). The extraction runs in a session
  # of its own on the same routed database.
  file mkdir $::env(KOALA_ECO_RESULTS)
  set spef $::env(KOALA_ECO_RESULTS)/6_eco_input.spef
  set script $::env(KOALA_ECO_RESULTS)/6_eco_extract.tcl
  set out [open $script w]
  puts $out "read_db $::env(RESULTS_DIR)/6_final.odb"
  puts $out "set tech \[ord::get_db_tech\]"
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    puts $out "set cut \[\$tech findLayer $layer\]"
    puts $out "if {\$cut eq \"NULL\"} { utl::error FLW 980 \"No cut layer $layer for its resistance.\" }"
    puts $out "\$cut setResistance $ohms"
  }
  puts $out "define_process_corner -ext_model_index 0 X"
  puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $out "write_spef $spef"
  close $out
  file delete $spef
  exec $::env(OPENROAD_EXE) -no_splash -exit $script >@ stdout 2>@ stderr
  if {![file exists $spef]} {
    utl::error FLW 988 "The extraction wrote no $spef."
  }
  read_spef $spef
}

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
}
