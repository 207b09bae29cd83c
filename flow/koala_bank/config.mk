# Bank partition flow settings

export DESIGN_NAME = koala_bank
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE = $(KOALA_FLOW)/koala_bank/koala_bank.sdc
export SCAN_SDC = $(KOALA_FLOW)/koala_bank/koala_bank_scan.sdc

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# floorplan
# Sized from the first synthesis at REPACK_WIDTH 16: 5,969 um2 of SRAMs and
# about 5,480 um2 of cells with scan flops give 53% of a 140.4 x 153.9 um core,
# in the proportions of a 126 x 138 um bank.
export DIE_AREA = 0 0 142.56 156.06
export CORE_AREA = 1.08 1.08 141.48 154.98
export MACRO_PLACEMENT_TCL = $(KOALA_FLOW)/koala_bank/macros.tcl
export PDN_TCL = $(KOALA_FLOW)/koala_bank/pdn.tcl
export MAX_ROUTING_LAYER = M6

# about 1,300 pins share the south edge, one on every M5 track
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# scan chains leave and rejoin the south edge
export SCAN_DOMAINS = clk 8
export SCAN_EDGE = south

# SRAM clock pins join the register tree after it is built
export KOALA_CLOCK_ATTACH = $(KOALA_SCRIPTS)/sram_clock_attach.tcl

# Repair slew with a margin. Extracted wires after routing were up to 18%
# slower than the estimates that repair_design works from, and 51 pins broke
# the 320 ps limit at sign-off (flow run 43).
export SLEW_MARGIN = 25

# Threshold swaps in the timing ECO (eco_swap.tcl), each as CELL:MASTER. The
# swap that flow run 44 needed belonged to its netlist, so none is listed.
export KOALA_ECO_SWAPS =
