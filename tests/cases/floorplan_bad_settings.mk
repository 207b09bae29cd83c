# Flow settings that break the bank floorplan

# signals routed on M7, which belongs to the top
export MAX_ROUTING_LAYER = M7

# a keep-out that the placed cells around the SRAMs do not respect
export MACRO_ROWS_HALO_X = 6
export MACRO_ROWS_HALO_Y = 6
