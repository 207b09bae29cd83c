# Koala-MIE physical flow

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_LEVELS := mac bank mie

# The platform assigns DONT_USE_CELLS itself, so DFFHQx4, which has no scan
# twin, is barred from make's command line. The flow's own makefile runs one
# job at a time, since its stage rules break when make runs them in parallel.
flow_make = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/koala_$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/flow/koala_$(1) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

flow_results = build/flow/koala_$(1)/results/asap7/koala_$(1)/base

# stages of each level, each saved as a database by the flow
FLOW_STAGES := synth floorplan place cts route finish
FLOW_TARGETS := $(foreach level,$(FLOW_LEVELS),$(addprefix $(level)-,$(FLOW_STAGES)))
.PHONY: $(FLOW_TARGETS)
$(FLOW_TARGETS):
	python3 flow/scripts/stage_stamp.py check koala_$(firstword $(subst -, ,$@))
	$(call flow_make,$(firstword $(subst -, ,$@))) $(lastword $(subst -, ,$@))
	python3 flow/scripts/stage_stamp.py record koala_$(firstword $(subst -, ,$@))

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

# picture of a level for the run records, placed or routed, for example
#   make -f flow/flow.mk mac-picture PICTURE_STAGE=6_final
PICTURE_STAGE ?= 3_place
FLOW_PICTURES := $(addsuffix -picture,$(FLOW_LEVELS))
.PHONY: $(FLOW_PICTURES)
$(FLOW_PICTURES): %-picture:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(call flow_results,$*)/$(PICTURE_STAGE).odb \
	  PICTURE_PNG=runs/koala_$*_$(PICTURE_STAGE).png openroad -no_splash -exit flow/scripts/picture.tcl

# The README's picture of the whole design from the top's merged GDS, with
# the partitions outlined, the SRAMs filled and no supply straps
PYTHON_EXE ?= python3
PICTURE_GDS ?= build/flow/koala_mie/results/asap7/koala_mie/$(MIE_VARIANT)/6_final.gds
.PHONY: layout-picture
layout-picture:
	$(PYTHON_EXE) scripts/layout_picture.py --gds $(PICTURE_GDS) --top koala_mie --out runs/koala_mie_layout.png \
	  --width 800 --expect koala_bank=4,koala_mac=1,fakeram_256x128=16,fakeram7_64x28=16

# Partition views for the top, one session per corner because several loaded
# corners give every view the slow clock to output. The typical view serves
# sign-off's checks that read the typical corner, such as power and proofs.
# CI writes them from the placed database, the full build from the routed
# one, the bank's after its timing ECO.
ABSTRACT_STAGE ?= 6_final
export BANK_VARIANT ?= eco
MIE_VARIANT ?= eco
abstract_variant = $(if $(filter bank,$(1)),$(BANK_VARIANT),$(if $(filter mie,$(1)),$(MIE_VARIANT),base))
LEVEL_ABSTRACTS := $(addsuffix -abstract,$(FLOW_LEVELS))
.PHONY: $(LEVEL_ABSTRACTS)
$(LEVEL_ABSTRACTS): %-abstract:
	$(call flow_make,$*) FLOW_VARIANT=$(call abstract_variant,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNERS=slow
	$(call flow_make,$*) FLOW_VARIANT=$(call abstract_variant,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_fast ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNERS=fast
	$(call flow_make,$*) FLOW_VARIANT=$(call abstract_variant,$*) run RUN_SCRIPT=$(CURDIR)/flow/scripts/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_typical ABSTRACT_STAGE=$(ABSTRACT_STAGE) CORNERS=typical

# The top places the partitions as abstracts, so they come first.
.PHONY: mie-partitions
mie-partitions: bank-place mac-place bank-abstract mac-abstract

# CI gate on the bank: run to global placement, then check constraints,
# macros and supplies
.PHONY: bank-place-check
bank-place-check:
	python3 flow/scripts/stage_stamp.py check koala_bank
	$(call flow_make,bank) 3_3_place_gp
	python3 flow/scripts/stage_stamp.py record koala_bank
	$(call flow_make,bank) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_check.tcl \
	  RUN_LOG_NAME_STEM=place_check CHECK_ODB=3_3_place_gp.odb

# Timing ECO of a routed level (eco_timing.tcl), with the threshold swaps
# that the level's KOALA_ECO_SWAPS lists. It writes the fill stage of the
# variant eco, whose final report and GDS the flow then makes, for example
# make -f flow/flow.mk bank-eco.
# A second round reads the first one's database and writes variant eco2:
# make -f flow/flow.mk mie-eco ECO_FROM=eco ECO_TO=eco2.
ECO_FROM ?= base
ECO_TO ?= eco
LEVEL_ECOS := $(addsuffix -eco,$(FLOW_LEVELS))
.PHONY: $(LEVEL_ECOS)
$(LEVEL_ECOS): %-eco:
	$(call flow_make,$*) FLOW_VARIANT=$(ECO_FROM) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_timing.tcl \
	  RUN_LOG_NAME_STEM=6_eco KOALA_ECO_RESULTS=$(CURDIR)/build/flow/koala_$*/results/asap7/koala_$*/$(ECO_TO)
	$(call flow_make,$*) FLOW_VARIANT=$(ECO_TO) do-6_final.sdc do-6_report do-gds

# Flat names for the clock pads of the top's ECO database, in place, for a
# database whose ECO ran before its script gave them
.PHONY: mie-pad-names
mie-pad-names:
	$(call flow_make,mie) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_names.tcl RUN_LOG_NAME_STEM=6_eco_names
	$(call flow_make,mie) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

# IR-drop sources of the top at its bumps, for signoff/koala_mie.toml
.PHONY: mie-bump-sources
mie-bump-sources:
	openroad -no_splash -python -exit flow/scripts/bump_sources.py \
	  --odb $(call flow_results,mie)/6_final.odb --out signoff/koala_mie.power.toml

# Hand-off views of every level under build/views, from the databases that
# sign-off judged: the bank's and the top's ECO variants and the MAC's base.
# The abstracts are written again from those databases, one level after the
# other, since the top's reads the partitions' Liberty views. Sign-off's run
# of each level (make signoff) gives the netlist and the SS and FF
# parasitics. A level with any file missing fails before anything is copied.
VIEWS_OUT ?= build/views
VIEWS_SIGNOFF ?= build/signoff
VIEWS_CORNERS := slow typical fast
VIEWS_MODES := func shift
views_results = build/flow/koala_$(1)/results/asap7/koala_$(1)/$(call abstract_variant,$(1))
views_signoff = $(VIEWS_SIGNOFF)/koala_$(1)

# each view as SOURCE=NAME, NAME being the file in the level's views folder
views_files = $(call views_results,$(1))/6_final.gds=koala_$(1).gds \
  $(call views_results,$(1))/koala_$(1).lef=koala_$(1).lef \
  $(foreach corner,$(VIEWS_CORNERS),$(call views_results,$(1))/koala_$(1)_$(corner).lib=koala_$(1)_$(corner).lib) \
  $(foreach corner,$(VIEWS_CORNERS),$(call views_results,$(1))/koala_$(1)_$(corner).insertion=koala_$(1)_$(corner).insertion) \
  $(call views_signoff,$(1))/layout/final.v=koala_$(1).v \
  $(call views_signoff,$(1))/parasitics/SS.spef=koala_$(1)_slow.spef \
  $(call views_signoff,$(1))/parasitics/FF.spef=koala_$(1)_fast.spef

# The top's constraints are read on its netlist with the partitions' slow
# Liberty views.
views_libs = $(if $(filter mie,$(1)),$(call views_results,bank)/koala_bank_slow.lib \
  $(call views_results,mac)/koala_mac_slow.lib)

VIEW_TARGETS := $(addprefix views-,$(FLOW_LEVELS))
.PHONY: views $(VIEW_TARGETS)
views:
	$(MAKE) -j1 --no-print-directory -f flow/flow.mk $(LEVEL_ABSTRACTS)
	$(MAKE) -j1 --no-print-directory -f flow/flow.mk $(VIEW_TARGETS)

$(VIEW_TARGETS): views-%:
	@echo "Views of koala_$* in $(VIEWS_OUT)/koala_$*"

# check every source first
	@missing=0; \
	for view in $(call views_files,$*) $(foreach lib,$(call views_libs,$*),$(lib)=); do \
	  if [ ! -s "$${view%%=*}" ]; then echo "FAIL views koala_$*: no $${view%%=*}"; missing=1; fi; \
	done; \
	exit $$missing

# copy the views
	@mkdir -p $(VIEWS_OUT)/koala_$*
	@for view in $(call views_files,$*); do \
	  cp "$${view%%=*}" "$(VIEWS_OUT)/koala_$*/$${view##*=}" || exit 1; \
	  echo "  $${view##*=} from $${view%%=*}"; \
	done

# write the constraints of each mode
	@for mode in $(VIEWS_MODES); do \
	  FLOW_HOME=$(FLOW_HOME) VIEWS_LEVEL=koala_$* VIEWS_MODE=$$mode \
	  VIEWS_NETLIST=$(call views_signoff,$*)/layout/final.v \
	  VIEWS_SPEF=$(call views_signoff,$*)/parasitics/SS.spef \
	  VIEWS_SDC="flow/koala_$*/koala_$*.sdc flow/koala_$*/koala_$*_scan.sdc" \
	  VIEWS_LIBS="$(call views_libs,$*)" \
	  VIEWS_FILE=$(VIEWS_OUT)/koala_$*/koala_$*_$$mode.sdc \
	  sta -no_splash -exit scripts/views_sdc.tcl || \
	  { echo "FAIL views koala_$*: no constraints of mode $$mode"; exit 1; }; \
	done
	@echo "PASS views koala_$*"
