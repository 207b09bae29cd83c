# Names of the top's clock pads

# The clock budget named its pads and their nets after the hierarchical
# buffer or gate that they pad (clkpad_u_sequencer/g_queue[14].u_gate/u_icg_3).
# Such a name sits in the top module but reads as a path into u_sequencer, so
# the timer found none of their 1,000 nets in the extracted parasitics
# (STA-1650, flow run 73). Give them flat names.
proc flat_clock_pad_name {name} {
  return [string map {\\ {} / _ [ _ ] _ . _} $name]
}

set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkpad_* $name] || [flat_clock_pad_name $name] eq $name} {
    continue
  }
  set flat [flat_clock_pad_name $name]
  while {[$block findInst $flat] ne "NULL"} {
    append flat _
  }
  $inst rename $flat
  incr renamed
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match clkpad_* $name] || [flat_clock_pad_name $name] eq $name} {
    continue
  }
  set flat [flat_clock_pad_name $name]
  while {[$block findNet $flat] ne "NULL"} {
    append flat _
  }
  $net rename $flat
  incr renamed
}
utl::info FLW 979 "Gave flat names to $renamed clock pads and clock pad nets."
