# Scan flop replacement

# Every rising-edge flop that synthesis left is a DFFHQN, and its scan twin
# SDFH has the same QN, so each flop is rebuilt under its own name with the
# scan master and the scan enable joined. The flops with an asynchronous clear
# (reset synchronizers) have no scan twin and stay off the chains.
#
# SCAN_KEEP_OFF lists name patterns of the key registers. They stay DFFHQN and
# off the chains, because a shift would otherwise unload the keys. The RTL
# clears them while test_mode or scan_en is 1.
set block [ord::get_db_block]
set db [ord::get_db]
set keep_off [expr {[info exists ::env(SCAN_KEEP_OFF)] ? $::env(SCAN_KEEP_OFF) : ""}]

proc kept_off {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en has no net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $name -> suffix]} {
    continue
  }
  if {[kept_off [$inst getName] $keep_off]} {
    incr kept
    continue
  }
  set master [$db findMaster "SDFH$suffix"]

  # record the connections
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  # rebuild under the same name
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $master $inst_name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
utl::info FLW 902 "Replaced $swapped flops with scan flops."

# check that every key pattern found its registers
foreach pattern $keep_off {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match DFFHQN* [[$inst getMaster] getName]]} {
      incr found
    }
  }
  if {$found == 0} {
    utl::error FLW 903 "SCAN_KEEP_OFF pattern '$pattern' matches no flop."
  }
}
utl::info FLW 904 "Kept $kept key flops off the scan chains."

# constrain the scan ports
read_sdc $::env(SCAN_SDC)
