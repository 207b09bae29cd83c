# Koala-MIE top pin placement

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# The west pins sit in the two lanes beside the MAC slab at the band's west
# end: the request port, the core reset and the scan ports above it, the
# register slave with its clock and reset below it.
set block [ord::get_db_block]
set mac [[$block findInst u_mac] getBBox]
set south_low [ord::dbu_to_microns [[[$block findInst u_bank2] getBBox] yMax]]
set north_high [ord::dbu_to_microns [[[$block findInst u_bank0] getBBox] yMin]]
set mac_low [ord::dbu_to_microns [$mac yMin]]
set mac_high [ord::dbu_to_microns [$mac yMax]]
set_io_pin_constraint -region left:$mac_high-$north_high -pin_names [port_names {rst_n scan_* test_mode req_*}]

# Put the core clock just above the MAC slab, the point of the west edge
# nearest the band's middle that the slab leaves free. The clock trunk runs
# from there to the middle of the band, where its branches to both bank rows
# are equal. With the pin at the top of the lane (flow run 49) the trunk
# passed the northern banks first, and the southern banks' pins came 65 and
# 72 ps late.
set_io_pin_constraint -region left:[expr {$mac_high + 1.0}]-[expr {$mac_high + 4.0}] -pin_names clk
set_io_pin_constraint -region left:$south_low-$mac_low -pin_names [port_names {axi_clk axi_rst_n s_axi_*}]

# East ports may use the whole east edge. The pin placer puts them beside the
# band, where the logic behind them stands.
set_io_pin_constraint -region right:* -pin_names [port_names {ctr_* fetch_* fill_* wb_*}]
