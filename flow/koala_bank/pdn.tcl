# Bank power grid

source $::env(KOALA_SCRIPTS)/pdn_partition.tcl

# Add two strap pairs in the tag SRAMs' channel, 2.7 um either side of the
# core's pair in its middle. Fed from that pair alone, the channel's rails,
# which carry the SRAMs' clock buffers, dropped 0.92% after the tree against
# the specification's 1%, and 0.12% with all three.
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 67.8 \
  -number_of_straps 2
