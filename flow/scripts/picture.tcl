# Layout picture of a placed level

read_db $::env(PICTURE_ODB)

# show cells, macros, pins and supply straps, without signal routing
set options {
  {Nets/Signal false}
  {Nets/Clock false}
  {Instances/Physical/* false}
  {{Misc/Scale bar} true}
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
