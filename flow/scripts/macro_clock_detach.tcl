# Macro clock pins off the tree

# The tree builder would put SRAM and partition clock pins on a macro tree of
# their own and clock them well ahead of the flops. Take them off before the
# tree is built. The level's attach script hangs them back on it (post_cts.tcl).
set ::koala_block_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  lappend ::koala_block_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 941 "Took [llength $::koala_block_clocks] macro clock pins off the clock net."
