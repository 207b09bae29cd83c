# East interface port registers

# Registers that take an east input or drive an east output. A register
# reached from several ports belongs to the port whose cone is smallest, so
# that fill_data[i] keeps its own line register and fill_valid, which reaches
# every enable, claims none of those. Returns a dict of register name to port.
proc east_port_registers {} {
  set owner [dict create]
  set cone_size [dict create]
  foreach port [get_ports {ctr_* fetch_* fill_* wb_*}] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    set registers {}
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {[string match DFF* $master] || [string match SDF* $master]} {
        lappend registers [$inst getName]
      }
    }
    set registers [lsort -unique $registers]
    set size [llength $registers]
    foreach name $registers {
      if {![dict exists $cone_size $name] || $size < [dict get $cone_size $name]} {
        dict set cone_size $name $size
        dict set owner $name [get_full_name $port]
      }
    }
  }
  return $owner
}

# centre of a port's pin in database units
proc east_pin_center {block port} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
