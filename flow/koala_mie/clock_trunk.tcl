# Koala-MIE top clock trunk and taps

source $::env(KOALA_SCRIPTS)/clock_hang.tcl
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tree_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set root [[$block findBTerm clk] getNet]

proc um {value} {
  return [expr {int(round($value * [[ord::get_db_block] getDbUnitsPerMicron]))}]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# Lay a chain of buffers from a feed net to a point, x first, with one
# buffer at the start, one at the point and one every 100 um at most between
# them. The chain's last net, at the point, is where the loads go. Returns
# that net. A chain whose last buffer drove the wire to the point and the
# loads there took about 70 ps more on that wire than a buffer at the point.
proc lay_chain {block master prefix feed from to} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set dx [expr {abs($to_x - $from_x)}]
  set length [expr {$dx + abs($to_y - $from_y)}]
  set stages [expr {max(1, int(ceil($length / double([um 100]))))}]
  set net $feed
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / double($stages)}]
    if {$along <= $dx} {
      set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * $along}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($along - $dx)}]
    }
    set buffer [new_buffer $block $master "${prefix}_$stage" [expr {int($x)}] [expr {int($y)}]]
    connect_input $buffer $net
    set net [new_clock_net $block "${prefix}_net_$stage"]
    [$buffer findITerm Y] connect $net
  }
  return $net
}

# Move sinks onto a tap buffer of their own at their centroid
proc tap_group {block master name sinks} {
  set points {}
  foreach iterm $sinks {
    lappend points [[$iterm getInst] getLocation]
  }
  lassign [centroid $points] x y
  set tap [new_buffer $block $master $name $x $y]
  set net [new_clock_net $block "${name}_net"]
  [$tap findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::koala_clock_taps [list $name A tap]
  return [list $tap $net]
}

# Partition clock pins, as the detach step left them
set partition_pins {}
foreach entry $::koala_block_clocks {
  lassign $entry inst_name net_name
  if {$net_name eq [$root getName]} {
    lappend partition_pins [[$block findInst $inst_name] findITerm clk]
  }
}
if {[llength $partition_pins] == 0} {
  utl::error FLW 970 "No partition clock pin was on [$root getName]."
}

# Place the hub at the middle of the band, level with the partition pins'
# mean height, east of any partition that covers that point.
set pin_points {}
foreach iterm $partition_pins {
  lappend pin_points [iterm_center $iterm]
}
lassign [centroid $pin_points] hub_x hub_y
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && $hub_x >= [$box xMin] && $hub_x <= [$box xMax] &&
      $hub_y >= [$box yMin] && $hub_y <= [$box yMax]} {
    set hub_x [expr {[$box xMax] + [um 3]}]
  }
}
utl::info FLW 971 [format "Clock hub at (%.1f, %.1f) um." [expr {$hub_x / double($units)}] [expr {$hub_y / double($units)}]]

# Build the trunk from the port to the hub
set port_box [[[$block findBTerm clk] getBPins] getBBox]
set port_x [expr {max([$port_box xMin], [[$block getCoreArea] xMin])}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set hub_point [list $hub_x $hub_y]
set hub [lay_chain $block $tree_master clkbuf_trunk $root [list $port_x $port_y] $hub_point]
utl::info FLW 972 [format "Trunk over %.0f um." [expr {(abs($hub_x - $port_x) + abs($hub_y - $port_y)) / double($units)}]]

# Group the partition pins that lie within 20 um of each other, the two bank
# pins at each seam, and give each group a branch of its own from the hub.
# Each chain ends 3 um outside the partition edge nearest the group.
set ::koala_clock_taps {}
set groups {}
foreach iterm $partition_pins {
  lassign [iterm_center $iterm] x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [iterm_center [lindex $groups $index 0]] group_x group_y
    if {abs($x - $group_x) + abs($y - $group_y) <= [um 20]} {
      lset groups $index [concat [lindex $groups $index] [list $iterm]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $iterm]
  }
}
set index 0
foreach group $groups {
  set ends {}
  foreach iterm $group {
    lassign [iterm_center $iterm] x y
    set box [[$iterm getInst] getBBox]
    set edges [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - [um 3]}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + [um 3]}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - [um 3]}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + [um 3]}]]]
    lappend ends [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
    $iterm disconnect
  }
  set prefix "clkbuf_partition_$index"
  set net [lay_chain $block $tree_master $prefix $hub $hub_point [centroid $ends]]
  set names {}
  foreach iterm $group {
    $iterm connect $net
    lappend names [[$iterm getInst] getName]
  }
  lappend ::koala_clock_taps [list [[[driver_pin $net] getInst] getName] A partition $names]
  utl::info FLW 973 "Branch $prefix drives the clock pins of [join $names {, }]."
  incr index
}

# Collect the top's own sinks left on the root net
set registers {}
set gates {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $iterm
  } elseif {[is_register $inst]} {
    lappend registers $iterm
  }
}

# Split a list of clock pins in halves across their longer side until each
# part holds at most a given count.
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach iterm $sinks x $xs y $ys {
    lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  set middle [expr {[llength $ordered] / 2}]
  return [concat [split_sinks [lrange $ordered 0 $middle-1] $limit] \
    [split_sinks [lrange $ordered $middle end] $limit]]
}

# Give a clock gate of many registers copies, each with the registers of one
# part of its area. The fill station's gates of 512 registers reached them
# about 160 ps after a gate of 42 (flow run 100), through a subtree one level
# deeper and twice as wide, and so set the target of the whole tree.
set gate_sink_limit 128
foreach iterm $gates {
  set gate [$iterm getInst]
  set sinks {}
  foreach sink [[output_net $gate] getITerms] {
    if {[$sink isInputSignal]} {
      lappend sinks $sink
    }
  }
  if {[llength $sinks] <= 2 * $gate_sink_limit} {
    continue
  }
  set parts [split_sinks $sinks $gate_sink_limit]
  # Flat names, as for the budget's pads, so that the timer finds the new
  # net's parasitics.
  set prefix "clkgate_[string map {\\ {} / _ [ _ ] _ . _} [$gate getName]]"
  set index 1
  foreach part [lrange $parts 1 end] {
    set copy [odb::dbInst_create $block [$gate getMaster] "${prefix}_$index"]
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
    foreach pin [$gate getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        [$copy findITerm [[$pin getMTerm] getName]] connect [$pin getNet]
      }
    }
    set net [new_clock_net $block "${prefix}_${index}_net"]
    [$copy findITerm [[[driver_pin [output_net $gate]] getMTerm] getName]] connect $net
    foreach sink $part {
      $sink disconnect
      $sink connect $net
    }
    lappend gates [$copy findITerm [[$iterm getMTerm] getName]]
    incr index
  }
  utl::info FLW 980 "Clock gate [$gate getName] split in [llength $parts] for [llength $sinks] registers."
}

# Find the port registers of each interface, named by the ports' prefix. The
# scan and test ports count only in the shift mode, and the clocks are no
# interface.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set interfaces [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set prefix [lindex [split $name _] 0]
  if {$name in $clock_ports || $prefix in {scan test}} {
    continue
  }
  dict lappend interfaces $prefix $port
}
set taken [dict create]
set interface_sinks [dict create]
foreach interface [lsort [dict keys $interfaces]] {
  set ports [dict get $interfaces $interface]
  set pins {}
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {[llength $inputs] > 0} {
    set pins [concat $pins [get_fanout -from $inputs -endpoints_only -flat]]
  }
  if {[llength $outputs] > 0} {
    set pins [concat $pins [get_fanin -to $outputs -startpoints_only -flat]]
  }
  set sinks {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![is_register $inst]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] ne $root || [dict exists $taken [$inst getName]]} {
      continue
    }
    dict set taken [$inst getName] 1
    lappend sinks $clock_pin
  }
  if {[llength $sinks] > 0} {
    dict set interface_sinks $interface $sinks
  }
}

# Move each register more than 40 um from the group's median to that median,
# where detailed placement below legalizes it. Returns how many moved.
proc gather {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $insts] / 2}]
  set median_x [lindex [lsort -integer $xs] $middle]
  set median_y [lindex [lsort -integer $ys] $middle]
  set moved 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    if {abs($x - $median_x) + abs($y - $median_y) > [um 40]} {
      $inst setLocation $median_x $median_y
      incr moved
    }
  }
  return $moved
}

# Put each interface's ungated port registers on one tap, gathered first.
# The fetch interface's four registers stood in two pairs 158 um apart, and
# the tree builder gave one pair a leaf of its own across that distance
# (flow run 77).
set taps {}
set leaf_nets {}
foreach interface [dict keys $interface_sinks] {
  set sinks [dict get $interface_sinks $interface]
  set insts {}
  foreach sink $sinks {
    lappend insts [$sink getInst]
  }
  set moved [gather $insts]
  lassign [tap_group $block $tree_master "clkbuf_port_$interface" $sinks] tap net
  lappend taps [$tap findITerm A]
  lappend leaf_nets $net
  utl::info FLW 974 "Port registers of $interface: [llength $sinks] on one tap, $moved moved to the others."
}

# Gather the registers of the other clock ports too. Placement left
# u_axi_regs/w_strobe[2] at (16, 206) um, by its port on the west edge, while
# the other axi_clk registers stand about x = 160 um: the tree builder's leaf
# to it spanned 163 um and broke the clock slew limit at TT (250.9 ps against
# 60 ps, flow run 74).
foreach name $clock_ports {
  set net [[$block findBTerm $name] getNet]
  if {$net eq $root} {
    continue
  }
  set domain {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lappend domain [$iterm getInst]
    }
  }
  if {[llength $domain] >= 3} {
    utl::info FLW 979 "Registers of $name moved to their domain's median: [gather $domain] of [llength $domain]."
  }
}

# Let every clock gate be a tap of its own, without a buffer ahead of it.
# Gates behind one tap would share its padding, although their own trees
# differ in depth, and a buffer would only add to their delay, which is the
# longest of the top's. The tree builder moves a gate toward its own sinks,
# once by 83 um away from the branch laid to it, so each gate is moved to the
# centroid of its sinks and legalized here, and held in place until
# clock_budget.tcl releases it.
foreach iterm $gates {
  set gate [$iterm getInst]
  set points {}
  foreach sink [[output_net $gate] getITerms] {
    if {[$sink isInputSignal]} {
      lappend points [[$sink getInst] getLocation]
    }
  }
  $gate setLocation {*}[centroid $points]
}
detailed_placement
foreach iterm $gates {
  set gate [$iterm getInst]
  $gate setPlacementStatus FIRM
  $iterm disconnect
  lappend taps $iterm
  lappend ::koala_clock_taps [list [$gate getName] [[$iterm getMTerm] getName] gate]
}
utl::info FLW 975 "Clock gates as taps of their own: [llength $gates]."

# Tile the other registers in squares of 50 um, one tap each
set tile [um 50]
set tiles [dict create]
foreach iterm $registers {
  if {[dict exists $taken [[$iterm getInst] getName]]} {
    continue
  }
  lassign [[$iterm getInst] getLocation] x y
  dict lappend tiles "[expr {$x / $tile}]_[expr {$y / $tile}]" $iterm
}
foreach key [lsort [dict keys $tiles]] {
  lassign [tap_group $block $tree_master "clkbuf_tile_$key" [dict get $tiles $key]] tap net
  lappend taps [$tap findITerm A]
  lappend leaf_nets $net
}
utl::info FLW 976 "Register tiles of 50 um: [dict size $tiles]."

# Feed the taps of each 50 um square from one branch of the hub, laid to the
# square's middle
set regions [dict create]
foreach tap $taps {
  lassign [[$tap getInst] getLocation] x y
  dict lappend regions "[expr {$x / $tile}] [expr {$y / $tile}]" $tap
}
dict for {key members} $regions {
  lassign $key column row
  set middle [list [expr {$column * $tile + $tile / 2}] [expr {$row * $tile + $tile / 2}]]
  set net [lay_chain $block $tree_master "clkbuf_region_${column}_$row" $hub $hub_point $middle]
  foreach tap $members {
    $tap connect $net
  }
}
utl::info FLW 978 "Top branches: [dict size $regions], to [llength $taps] taps."

# Hand the tree builder the leaf nets only: the taps' nets, every gated net
# and the nets of the other clock ports. The trunk and branch nets stay as
# laid here. Its leaves are bounded below, since a leaf across 177 um broke
# the clock slew limit (flow run 42).
foreach iterm $gates {
  lappend leaf_nets [output_net [$iterm getInst]]
}
foreach name $clock_ports {
  set net [[$block findBTerm $name] getNet]
  if {$net ne $root} {
    lappend leaf_nets $net
  }
}
set names {}
foreach net $leaf_nets {
  lappend names [$net getName]
}

# Cluster at most 12 sinks within 40 um. With 20 within 50 um, a leaf of the
# fill station's gated clock held 30 sinks over 60.6 x 26.5 um and reached
# 85.1 ps of clock-pin slew at TT against 60 ps (sign-off of flow run 80);
# with these limits no leaf holds more than 19 (a tree-step try on run 77's
# placement).
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -sink_clustering_max_diameter 40 \
  -sink_clustering_size 12 -clk_nets [join $names " "]]
global_connect
utl::info FLW 977 "The tree builder gets [llength $names] leaf nets."
