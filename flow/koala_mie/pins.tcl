# Koala-MIE top pin placement

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# The west pins sit in the middle of the west edge, at the band between the
# bank rows, where the router, the register slave and the clock roots are.
set block [ord::get_db_block]
set low [ord::dbu_to_microns [[[$block findInst u_bank2] getBBox] yMax]]
set high [ord::dbu_to_microns [[[$block findInst u_bank0] getBBox] yMin]]
set west [port_names {clk axi_clk rst_n axi_rst_n scan_* test_mode req_* s_axi_*}]
set_io_pin_constraint -region left:$low-$high -pin_names $west

# east ports spread along the whole east edge
set_io_pin_constraint -region right:* -pin_names [port_names {ctr_* fetch_* fill_* wb_*}]
