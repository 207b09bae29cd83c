# MAC partition pin placement

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# line bus from the north lane
set_io_pin_constraint -region top:* -pin_names [port_names {line_data[*]}]

# sequencer, keys, clock, reset and scan at the west end
set_io_pin_constraint -region left:* -pin_names [port_names {clk rst_n scan_* test_mode key_* mac_*}]
