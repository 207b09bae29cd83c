# Koala-MIE partition placement

# Banks stand in two rows with their pin faces toward the band between them:
# u_bank0 R0 and u_bank1 MY in the north row, u_bank2 MX and u_bank3 R180 in
# the south row, each pair abutted. The MAC slab sits in the middle of the
# band, under the seam of the bank pairs. The strip east of the banks is left
# to the stations and the east output registers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set top [ord::dbu_to_microns [$core yMax]]

proc size_of {block name} {
  set master [[$block findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

lassign [size_of $block u_bank0] bank_width bank_height
lassign [size_of $block u_mac] mac_width mac_height

proc right_edge {block name} {
  return [ord::dbu_to_microns [[[$block findInst $name] getBBox] xMax]]
}

# Place each row's second bank against the first one's edge as placed,
# because place_macro moves a partition onto the track grid.
set north [expr {$top - $bank_height - 0.048}]
place_macro -macro_name u_bank0 -location [list $left $north] -orientation R0
place_macro -macro_name u_bank1 -location [list [right_edge $block u_bank0] $north] -orientation MY
place_macro -macro_name u_bank2 -location [list $left $bottom] -orientation MX
place_macro -macro_name u_bank3 -location [list [right_edge $block u_bank2] $bottom] -orientation R180

# MAC slab in the middle of the band
set band_middle [expr {($bottom + $bank_height + $top - $bank_height) / 2}]
set mac_x [expr {$left + $bank_width - $mac_width / 2}]
place_macro -macro_name u_mac -location [list $mac_x [expr {$band_middle - $mac_height / 2}]] -orientation R0
