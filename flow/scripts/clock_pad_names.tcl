# Names of the top's clock pads

# The clock budget named its pads and their nets after the hierarchical
# buffer or gate that they pad (clkpad_u_sequencer/g_queue[14].u_gate/u_icg_3).
# Such a name sits in the top module but reads as a path into u_sequencer, so
# the timer found none of their 1,000 nets in the extracted parasitics
# (STA-1650, flow run 73). Give them flat names.
proc flat_clock_pad_names {block objects find} {
  set renamed 0
  foreach object $objects {
    set name [$object getName]
    set flat [string map {\\ {} / _ [ _ ] _ . _} $name]
    if {![string match clkpad_* $name] || $flat eq $name} {
      continue
    }
    while {[$block $find $flat] ne "NULL"} {
      append flat _
    }
    $object rename $flat
    incr renamed
  }
  return $renamed
}

set block [ord::get_db_block]
set renamed [flat_clock_pad_names $block [$block getInsts] findInst]
incr renamed [flat_clock_pad_names $block [$block getNets] findNet]
utl::info FLW 979 "Gave flat names to $renamed clock pads and clock pad nets."
