# Koala-MIE top flow settings

export DESIGN_NAME = koala_mie
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE = $(KOALA_FLOW)/koala_mie/koala_mie.sdc
export SCAN_SDC = $(KOALA_FLOW)/koala_mie/koala_mie_scan.sdc

# partition abstracts, one timing view per corner, each written alone
# The bank's views come from its timing ECO (variant eco), or from base where
# no ECO was run, as in CI.
PARTITIONS = koala_bank koala_mac
BANK_VARIANT ?= eco
MAC_VARIANT ?= base
partition_view = $(KOALA_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(if $(filter koala_bank,$(1)),$(BANK_VARIANT),$(MAC_VARIANT))/$(1)$(2)
export ADDITIONAL_LEFS = $(foreach part,$(PARTITIONS),$(call partition_view,$(part),.lef))
export ADDITIONAL_LIBS = $(foreach part,$(PARTITIONS),$(call partition_view,$(part),_slow.lib))
export ADDITIONAL_GDS = $(foreach part,$(PARTITIONS),$(dir $(call partition_view,$(part),))6_final.gds)

# The partitions enter as their abstracts, so the files used only inside them
# stay out. The format decoder stays in, since the sequencer uses it too.
PARTITION_RTL = $(wildcard $(addprefix $(KOALA_ROOT)/rtl/,koala_bank*.sv koala_mac*.sv \
  koala_prince*.sv koala_gf64_hash.sv koala_repack.sv koala_minor_update.sv koala_sram_*.sv))
export VERILOG_FILES := $(filter-out $(PARTITION_RTL),$(VERILOG_FILES))
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(foreach part,$(PARTITIONS),$(call partition_view,$(part),_slow.lib))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(foreach part,$(PARTITIONS),$(call partition_view,$(part),_fast.lib))
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(foreach part,$(PARTITIONS),$(call partition_view,$(part),_typical.lib))

# floorplan
# Two rows of banks 142.56 x 156.06 um abut in each row, with a band of
# 140 um between the rows (two 50 um lanes around the 39.96 um MAC slab) and
# a 60 um strip along the east edge. With 31 um lanes, global routing
# overflowed by 69,812 tracks in the lanes (flow run 36).
export DIE_AREA = 0 0 347.44 454.41
export CORE_AREA = 1.08 1.08 346.36 453.33
export MACRO_PLACEMENT_TCL = $(KOALA_FLOW)/koala_mie/macros.tcl
export PDN_TCL = $(KOALA_SCRIPTS)/pdn_top.tcl
export MAX_ROUTING_LAYER = M7

# Core chains run through the partitions first, as the RTL joins them from the
# scan inputs, and then through the top's own flops, so that the partitions'
# scan inputs stay as synthesized.
export SCAN_DOMAINS = clk 8 axi_clk 1
export SCAN_EDGE = west
export SCAN_TAIL = u_mac

# key registers, kept off the chains
export SCAN_KEEP_OFF = u_axi_regs/key_hash* u_axi_regs/key_cipher* u_axi_regs/w_data* mac_key_hash* mac_key_cipher*

# clock tree
# The partitions' clock pins leave the net before the tree is built. The
# trunk script builds the trunk to the band's middle, the branches to the
# partition pins and one tap for each interface's port registers, each clock
# gate and each 50 um tile of other registers, and gives the tree builder only
# the nets below the taps. After the tree, the budget script pads every
# branch to its arrival in the clock budget.
export KOALA_CLOCK_TRUNK = $(KOALA_FLOW)/koala_mie/clock_trunk.tcl
export KOALA_CLOCK_ATTACH = $(KOALA_FLOW)/koala_mie/clock_budget.tcl
# An ICGx1 drives its branch across the band too slowly, so every clock gate is
# resized before the tree is built.
export KOALA_CLOCK_GATE = ICGx4_ASAP7_75t_R
# On extracted wires the MAC's branch arrived 34 ps after its budget and the
# banks' 22 ps, and the MAC's flops reached 610.2 ps at SS against the 595 ps
# limit (flat timing of flow run 74). The MAC's pin is aimed 12 ps earlier.
export KOALA_CLOCK_ALLOWANCE = koala_mac 12

# Before the first repair, buffers that placement left far outside their
# nets' pins are taken out, port buffers are brought back to their pins, and
# the nets that reach a lane beside the MAC slab and pins beyond it get a
# buffer at the slab's east end in that lane, so that their trees stay off the
# slab (slab_split.tcl).
export PRE_RESIZE_TCL = $(KOALA_FLOW)/koala_mie/slab_split.tcl

# timing repair
# Setup and hold are repaired after the tree and after global routing. The
# top read -101.5 ps after the designed tree on the drop's RTL (flow run 64),
# where runs before the sequencer's retiming missed by 250 to 300 ps and
# repaired hold alone. Without the repair after global routing, hold missed by
# 48 ps at the fast corner and 384 pins broke the slew limit (flow run 42).
export PRE_GLOBAL_ROUTE_TCL = $(KOALA_FLOW)/koala_mie/grt_hold.tcl
# Hold is repaired with the delay cell HB1xp67, which the platform bars with
# every xp cell. At FF it gives 16.4 ps for 0.058 um2 where BUFx2 gives
# 12.8 ps for 0.073 um2 (Liberty, 1.44 fF), 1.6 times the delay per area.
# With BUFx2, run 100's 14,823 hold buffers took 9.84% of the top's cell area
# and its ECO rounds 10.25%, against the limit of 10%. The hook after the
# tree, the one before global routing and the ECO's steps free the cell.
export KOALA_HOLD_CELL = HB1xp67_ASAP7_75t_R
# Setup is repaired with 20 ps of margin after the tree and after global
# routing. Run 77 ended global routing at -27.6 ps and lost 26 ps more in
# detailed routing, and its timing ECO, which only sizes, stopped at -13.1 ps
# in the sequencer and at -10.0 ps on the reset path (run 80). A second ECO
# round resized 2 cells (run 81).
export SETUP_SLACK_MARGIN = 20
# Setup repair keeps the buffers that slew repair put in. After global routing
# it removed 13, one of them in the scan enable tree, and left 74 SE pins and
# a buffer on one BUFx5 with 540 ps of slew at SS after routing (flow run 73).
export SKIP_BUFFER_REMOVAL = 1
# Extracted slews and loads after routing came out above the estimates that
# repair works from: 384 pins over the slew limit and 9 over the load limit
# (flow run 42).
export SLEW_MARGIN = 25
export CAP_MARGIN = 15
# Nets are buffered before global routing wherever a driver reaches a load
# over more than 110 um of wire. The band's line bus nets run about 140 um from
# their buffer to each row of banks, and about 2.5 times that in all (7.0 kohm
# of extracted wire at 20 ohm per um, flow run 49). BUFx4, the weaker of the
# buffers that repair chose there, slews by 3.58 ps per fF at SS, and M4 and M5
# carry about 20 ohm and 0.18 fF per um. Such a net with L um to its farthest
# load slews by about 3.58 x 0.18 x 2.5 L + 1.1 x 20 x 0.18 L^2 / 1000 ps,
# which reaches the 240 ps that the slew margin leaves of the 320 ps limit at
# L = 116 um.
export KOALA_MAX_WIRE_LENGTH = 110

# timing ECO on the routed database (make -f flow/flow.mk mie-eco)
# Five buffers still broke the slew limit by up to 18 ps after routing, and
# 1,544 endpoints missed setup (flow run 49). The ECO repairs slew and load,
# and bounds the setup sizing.
export KOALA_ECO_DESIGN = 1
# The ECO's reroute left 39 scan enable pins 2 to 14 ps over the limit after
# a repair without margin (flow run 74). With the level's 25% a second round
# put a BUFx2 on a line bus net round the MAC slab (run 75), a net that the
# lane buffers now keep in its lane.
export KOALA_ECO_SLEW_MARGIN = 10
export KOALA_ECO_SETUP_ITERATIONS = 3000

# global routing
# A line bus bit that feeds both west banks and the MAC runs straight across
# the slab, where global routing has no layer, and needs many passes to go
# round it: 26,283 tracks over after one pass, 2,509 after ten (flow run 40).
# Give it more passes, and let detailed routing take what is left.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -allow_congestion -verbose
