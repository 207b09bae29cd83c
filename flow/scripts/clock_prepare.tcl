# Clock gates and macro clock pins ahead of the tree

# Upsize the clock gates where the level asks for it. At the top an ICGx1
# that drives its branch's first buffer across a long wire took about 100 ps
# with a 185 ps slew at the slow corner, which made the gated branches the
# last to arrive.
if {[info exists ::env(KOALA_CLOCK_GATE)]} {
  set master [[ord::get_db] findMaster $::env(KOALA_CLOCK_GATE)]
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr resized
    }
  }
  utl::info FLW 946 "Resized $resized clock gates to [$master getName]."
}

source $::env(KOALA_SCRIPTS)/macro_clock_detach.tcl

# the level's own clock trunk, where it has one
if {[info exists ::env(KOALA_CLOCK_TRUNK)]} {
  source $::env(KOALA_CLOCK_TRUNK)
}
