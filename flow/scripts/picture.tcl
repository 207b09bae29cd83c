# Layout picture of a level

read_db $::env(PICTURE_ODB)

# Show cells, macros, pins and supply straps. Signal wires hide the cells, so
# of a routed level only the clock wires are shown. The top's M8 and M9 mesh
# covers half of the die, so it is left out too.
set options {
  {Nets/Signal false}
  {Layers/M8 false}
  {Layers/M9 false}
  {Instances/Physical/* false}
  {{Misc/Scale bar} true}
}
if {![string match 6_* [file tail $::env(PICTURE_ODB)]]} {
  lappend options {Nets/Clock false}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}

# write about 800 pixels along the longer side
set box [[ord::get_db_block] getDieArea]
set longer [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]
save_image {*}$arguments -resolution [expr {$longer / 800.0}] $::env(PICTURE_PNG)
puts "Wrote $::env(PICTURE_PNG)"
