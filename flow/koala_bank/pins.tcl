# Bank partition pin placement

# Every port faces the band, which is south of the bank in its own frame. The
# top mirrors the southern banks, so their pins face north onto the band.
#
# The clock pin takes the east end of the edge. The top mirrors the eastern
# banks, so all four clock pins then meet at the seam between the bank
# columns, about 145 um from the clock port on the west edge. At the west end
# of the edge, the eastern banks' clock pins lay about 410 um of wire from the
# port, and their chains came 60 to 140 ps late (flow run 42).
set clock_pin_region {bottom:136-141}
set names {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ne "clk"} {
    lappend names $name
  }
}
set_io_pin_constraint -region bottom:0-135 -pin_names $names
set_io_pin_constraint -region $clock_pin_region -pin_names clk
