# Koala-MIE partition placement

# Banks stand in two rows with their pin faces toward the band between them:
# u_bank0 R0 and u_bank1 MY in the north row, u_bank2 MX and u_bank3 R180 in
# the south row, each pair abutted. The MAC slab sits at the band's west end,
# mirrored so that its control pins face east, with the west pins in the
# lanes above and below it. The strips east of the banks, north and south of
# the band, hold no cells: the east pins stand beside the band, and so do the
# registers and stations behind them.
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

# MAC slab at the band's west end. In the middle of the band it split the
# top's logic in two, and the nets between the halves crossed the slab, which
# global routing could not do: it overflowed by 81,130 tracks over the slab
# (flow run 38) and by 35,296 with the lanes beside it kept free (run 39).
set band_middle [expr {($bottom + $bank_height + $top - $bank_height) / 2}]
place_macro -macro_name u_mac -location [list $left [expr {$band_middle - $mac_height / 2}]] -orientation MY

# Keep the top's own cells out of the lanes beside the MAC slab, since cells
# there tie the two lanes together across the slab. The blockages are soft,
# so that repair buffers may still stand in the lanes.
set mac_box [[$block findInst u_mac] getBBox]
set lane_south [[[$block findInst u_bank2] getBBox] yMax]
set lane_north [[[$block findInst u_bank0] getBBox] yMin]
foreach {low high} [list $lane_south [$mac_box yMin] [$mac_box yMax] $lane_north] {
  set lane [odb::dbBlockage_create $block [$mac_box xMin] $low [$mac_box xMax] $high]
  $lane setSoft
}
