# Koala-MIE physical flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_LEVELS := mac bank mie

# The platform assigns DONT_USE_CELLS itself, so DFFHQx4, which has no scan
# twin, is barred from make's command line.
flow_make = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/koala_$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/flow/koala_$(1) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

flow_results = build/flow/koala_$(1)/results/asap7/koala_$(1)/base

# stages of each level, each saved as a database by the flow
FLOW_STAGES := synth floorplan place cts
FLOW_TARGETS := $(foreach level,$(FLOW_LEVELS),$(addprefix $(level)-,$(FLOW_STAGES)))
.PHONY: $(FLOW_TARGETS)
$(FLOW_TARGETS):
	$(call flow_make,$(firstword $(subst -, ,$@))) $(lastword $(subst -, ,$@))

# Restart a level at one step and bring a stage up to date, for example
#   make -f flow/flow.mk flow-from LEVEL=bank STEP=3_3_place_gp STAGE=place
.PHONY: flow-from
flow-from:
	$(call flow_make,$(LEVEL)) do-$(STEP)
	$(call flow_make,$(LEVEL)) $(STAGE)

# Rerun steps or whole stages from their saved inputs without looking further
# back, for example after a change to a hook script:
#   make -f flow/flow.mk flow-steps LEVEL=mac STEPS="4_1_cts 4_cts"
#   make -f flow/flow.mk flow-steps LEVEL=bank STEPS="place cts"
.PHONY: flow-steps
flow-steps:
	$(call flow_make,$(LEVEL)) $(addprefix do-,$(STEPS))

# cells per unit after synthesis
FLOW_UNITS := $(addsuffix -units,$(FLOW_LEVELS))
.PHONY: $(FLOW_UNITS)
$(FLOW_UNITS): %-units:
	python3 flow/scripts/unit_cells.py build/flow/koala_$*/reports/asap7/koala_$*/base/synth_stat.txt

# floorplan and scan targets of a placed level
FLOW_CHECKS := $(addsuffix -check,$(FLOW_LEVELS))
.PHONY: $(FLOW_CHECKS)
$(FLOW_CHECKS): %-check:
	openroad -no_splash -python -exit scripts/check_floorplan.py \
	  --level koala_$* --odb $(call flow_results,$*)/3_place.odb

# picture of a placed level for the run records
FLOW_PICTURES := $(addsuffix -picture,$(FLOW_LEVELS))
.PHONY: $(FLOW_PICTURES)
$(FLOW_PICTURES): %-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(call flow_results,$*)/3_place.odb \
	  PICTURE_PNG=runs/koala_$*_placed.png openroad -no_splash -exit flow/scripts/picture.tcl

# Partition abstracts for the top from the placed database, one session per
# corner because several loaded corners give every view the slow clock to
# output. The fast view gets a library name of its own, or the top, which
# reads both views, keeps only the first.
PARTITION_ABSTRACTS := $(addsuffix -abstract,bank mac)
.PHONY: $(PARTITION_ABSTRACTS)
$(PARTITION_ABSTRACTS): %-abstract:
	$(call flow_make,$*) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(call flow_make,$*) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast
	sed -i '1s/^library (koala_$*)/library (koala_$*_fast)/' $(call flow_results,$*)/koala_$*_fast.lib

# The top places the partitions as abstracts, so they come first.
.PHONY: mie-partitions
mie-partitions: bank-place mac-place bank-abstract mac-abstract

# CI gate on the bank: run to global placement, then check constraints,
# macros and supplies
.PHONY: bank-place-check
bank-place-check:
	$(call flow_make,bank) 3_3_place_gp
	$(call flow_make,bank) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_check.tcl \
	  RUN_LOG_NAME_STEM=place_check CHECK_ODB=3_3_place_gp.odb
