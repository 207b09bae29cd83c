# MAC partition flow settings

export DESIGN_NAME = koala_mac
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE = $(KOALA_FLOW)/koala_mac/koala_mac.sdc
export SCAN_SDC = $(KOALA_FLOW)/koala_mac/koala_mac_scan.sdc

# floorplan
# Sized from synthesis: 2,717 um2 of cells and 2,031 flops, each 0.073 um2
# larger as a scan flop, give 52% of a 145.8 x 37.8 um core, a slab that fits
# the band.
export DIE_AREA = 0 0 147.96 39.96
export CORE_AREA = 1.08 1.08 146.88 38.88
export PDN_TCL = $(KOALA_SCRIPTS)/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6

# scan chains leave and rejoin the west edge
export SCAN_DOMAINS = clk 8
export SCAN_EDGE = west

# key registers, kept off the chains
export SCAN_KEEP_OFF = hash_key* cipher_key*

# Repair setup with a margin, which the extracted wires take back. The MAC
# ended 2.29 ps short of its clock after routing without one (flow run 66).
export SETUP_SLACK_MARGIN = 10

# Repair slew with a margin. Extracted wires after routing took three PRINCE
# pins to 331.6 ps against the 320 ps limit at SS (flow run 69).
export SLEW_MARGIN = 25
