# Bank partition pin placement

# Every port faces the band, which is south of the bank in its own frame. The
# top mirrors the southern banks, so their pins face north onto the band.
set names {}
foreach port [get_ports *] {
  lappend names [get_full_name $port]
}
set_io_pin_constraint -region bottom:* -pin_names $names
