# SRAM clock pins off the tree

# The tree builder would put the SRAM clock pins on a macro tree of their own
# and clock them well ahead of the flops. Take them off before the tree is
# built, and hang each on a register leaf after it (post_cts.tcl).
set ::koala_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  lappend ::koala_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 941 "Took [llength $::koala_sram_clocks] SRAM clock pins off the clock net."
