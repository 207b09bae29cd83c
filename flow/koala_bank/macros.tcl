# Bank partition macro placement

# The bank is drawn in its own frame with the band to the south. The four data
# SRAMs stand in a row against the north edge, quarter 0 to 3 from west to
# east. Their pins are on the west edge of the macro, so the pairs are mirrored
# to face each other across two logic channels: MY R0 | MY R0 with the inner
# two back to back. The four tag SRAMs sit in a 2 x 2 block near the south
# (pin) edge, mirrored the same way around a small channel of their own.
set block [ord::get_db_block]
set core [$block getCoreArea]

proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc width_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

set left [ord::dbu_to_microns [$core xMin]]
set right [ord::dbu_to_microns [$core xMax]]
set bottom [ord::dbu_to_microns [$core yMin]]
set top [ord::dbu_to_microns [$core yMax]]
set middle [expr {($left + $right) / 2}]

# data SRAMs along the north edge
set data [macros_of $block fakeram_256x128]
if {[llength $data] != 4} {
  utl::error FLW 921 "Expected four data SRAMs, found [llength $data]."
}
set width [width_of [lindex $data 0]]
# Keep one M4 track of room under the north edge, because place_macro moves
# the SRAM onto the M4 track grid and may push it past the core.
set row [expr {$top - [height_of [lindex $data 0]] - 0.048}]
set columns [list $left [expr {$middle - $width}] $middle [expr {$right - $width}]]
set orients {MY R0 MY R0}
foreach inst $data x $columns orient $orients {
  place_macro -macro_name [$inst getName] -location [list $x $row] -orientation $orient
}

# tag SRAMs near the pin face
set tags [macros_of $block fakeram7_64x28]
if {[llength $tags] != 4} {
  utl::error FLW 922 "Expected four tag SRAMs, found [llength $tags]."
}
set tag_width [width_of [lindex $tags 0]]
set tag_height [height_of [lindex $tags 0]]
set tag_channel 10.0
set columns [list [expr {$middle - $tag_channel / 2 - $tag_width}] [expr {$middle + $tag_channel / 2}]]

# Keep the ground rails next to the block clear of the halo's edges. pdngen
# ends the core's straps 51 nm outside the halo, so a rail closer than 74 nm
# to an edge gets no strap via over the block. At 8.0 um the ground rails at
# 8.10 and 22.14 um lay 20 nm outside it, the upper one was fed only at
# 21.6 um intervals, and the clock buffers on it dropped 1.62% (flow run 50).
# At 8.136 um the nearest rails are 116 and 146 nm out, and the rail at
# 22.14 um falls inside the halo.
set tag_row 8.136

# Leave one M4 track between the rows. Abutted, the upper SRAM's rd_out[0]
# pin lies 48 nm from the lower SRAM's M4 obstruction, which as a wide shape
# needs 72 nm, and the router kept that marker in both pairs (flow run 44).
set tag_gap 0.048
foreach inst $tags index {0 1 2 3} {
  set x [lindex $columns [expr {$index % 2}]]
  set y [expr {$bottom + $tag_row + ($index / 2) * ($tag_height + $tag_gap)}]
  set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}
