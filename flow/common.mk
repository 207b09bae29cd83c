# Koala-MIE shared flow settings

export PLATFORM = asap7
export KOALA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export KOALA_FLOW = $(KOALA_ROOT)/flow
export KOALA_SCRIPTS = $(KOALA_FLOW)/scripts
export DESIGN_NICKNAME = $(DESIGN_NAME)

# synthesis
export SYNTH_HDL_FRONTEND = slang

# Register arrays stay flops. Arrays written from several gated clocks can't
# be mapped as memories, and every RAM is an explicit macro anyway.
export SYNTH_SLANG_ARGS = --no-implicit-memories
# A partition reads the files that its rtl.list names, package first, so that
# its stage stamp (scripts/stage_stamp.py) changes only with them; a level
# without a list reads every file.
LEVEL_RTL_LIST = $(wildcard $(KOALA_FLOW)/$(DESIGN_NAME)/rtl.list)
export VERILOG_FILES = $(if $(LEVEL_RTL_LIST),$(addprefix $(KOALA_ROOT)/rtl/,$(shell cat $(LEVEL_RTL_LIST))),\
  $(KOALA_ROOT)/rtl/koala_pkg.sv \
  $(filter-out $(KOALA_ROOT)/rtl/koala_pkg.sv,$(sort $(wildcard $(KOALA_ROOT)/rtl/koala_*.sv))))
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The flow drops SDC_FILE after synthesis, so the hooks that read the
# constraints again find them under a name of their own.
export KOALA_SDC = $(SDC_FILE)

# timing corners, SRAMs have one typical view used at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# typical cells, for the partitions' typical timing views only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# Repair at the floorplan only the worst 5% of endpoints to bound its run time.
export TNS_END_PERCENT = 5
export POST_FLOORPLAN_TCL = $(KOALA_SCRIPTS)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(KOALA_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(KOALA_FLOW)/$(DESIGN_NAME)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(KOALA_SCRIPTS)/supply_connect.tcl
export POST_RESIZE_TCL = $(KOALA_SCRIPTS)/supply_connect.tcl
export POST_DETAIL_PLACE_TCL = $(KOALA_SCRIPTS)/supply_connect.tcl

# clock tree, with the SDC sourced again once latencies exist
# A level's own trunk (KOALA_CLOCK_TRUNK) runs in the first hook, after the
# macro clock pins leave the net, and its attach script (KOALA_CLOCK_ATTACH)
# in the second, before timing repair.
export PRE_CTS_TCL = $(KOALA_SCRIPTS)/clock_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(KOALA_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 8

# parasitics, with clock nets estimated on M5
export LAYER_PARASITICS_FILE = $(KOALA_SCRIPTS)/rc.tcl

# final report: its extraction read at every corner
export PRE_FINAL_REPORT_TCL = $(KOALA_SCRIPTS)/parasitics.tcl
