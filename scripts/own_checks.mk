# Koala-MIE own sign-off checks

SHELL := /bin/bash
OWN_MAKEFILE := $(firstword $(MAKEFILE_LIST))
OWN_OUT ?= build/own_checks
OWN_SIGNOFF ?= build/signoff
OWN_THREADS ?= 2
OWN_PYTHON ?= python3
OWN_FLOW_HOME ?= /opt/orfs/flow

# The bank's and the top's final databases are those after their timing
# ECOs. The flow writes every stage's log, the ECO's too, under base.
BANK_VARIANT ?= eco
MIE_VARIANT ?= eco
own_variant = $(if $(filter bank,$(1)),$(BANK_VARIANT),$(if $(filter mie,$(1)),$(MIE_VARIANT),base))
own_results = build/flow/koala_$(1)/results/asap7/koala_$(1)/$(call own_variant,$(1))
own_logs = build/flow/koala_$(1)/logs/asap7/koala_$(1)/base

# Final views of each level: signoff's own netlist and parasitics, and the
# flow's routed database. OWN_NETLIST_<level> names another netlist (the
# flow's 6_final.v, for example). OWN_VIEWS names a folder written by
# own-views instead, for a run on a database before routing.
ifeq ($(OWN_VIEWS),)
own_netlist = $(or $(OWN_NETLIST_$(1)),$(OWN_SIGNOFF)/koala_$(1)/layout/final.v)
own_spef = $(OWN_SIGNOFF)/koala_$(1)/parasitics/$(if $(filter slow,$(2)),SS,FF).spef
own_odb = $(call own_results,$(1))/6_final.odb
else
own_netlist = $(OWN_VIEWS)/koala_$(1)/koala_$(1).v
own_spef = $(OWN_VIEWS)/koala_$(1)/koala_$(1).spef
own_odb = $(OWN_VIEWS)/koala_$(1)/koala_$(1).odb
endif

OWN_LEVELS := bank mac mie
OWN_CORNERS := slow fast
OWN_MODES := func shift

# flat timing, one sta session for each mode and corner
OWN_FLAT := $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),flat-timing-$(mode)-$(corner)))
.PHONY: $(OWN_FLAT)
$(OWN_FLAT): flat-timing-%:
	@mkdir -p $(OWN_OUT)/flat
	FLOW_HOME=$(OWN_FLOW_HOME) \
	FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
	FLAT_TOP=$(call own_netlist,mie) FLAT_BANK=$(call own_netlist,bank) FLAT_MAC=$(call own_netlist,mac) \
	FLAT_TOP_SPEF=$(call own_spef,mie,$(word 2,$(subst -, ,$*))) \
	FLAT_BANK_SPEF=$(call own_spef,bank,$(word 2,$(subst -, ,$*))) \
	FLAT_MAC_SPEF=$(call own_spef,mac,$(word 2,$(subst -, ,$*))) \
	FLAT_OUT=$(OWN_OUT)/flat \
	sta -no_splash -threads $(OWN_THREADS) -exit scripts/flat_timing.tcl 2>&1 | \
	  grep -v 'Warning 1212' | tee $(OWN_OUT)/flat/$*.log; exit $${PIPESTATUS[0]}

# Clock insertion delay and skew from the functional flat runs' sink files,
# with the table by group for the run records. CLOCK_RUN names the run in the
# table's header, for example CLOCK_RUN='flow run 70'.
.PHONY: clock-latency
clock-latency:
	$(OWN_PYTHON) scripts/clock_latency.py --report $(OWN_OUT)/flat/koala_mie_clock.rpt \
	  --table $(OWN_OUT)/flat/koala_mie_clock_groups.rst $(if $(CLOCK_RUN),--run '$(CLOCK_RUN)') \
	  --sinks $(foreach corner,$(OWN_CORNERS),$(corner)=$(OWN_OUT)/flat/clock_sinks_$(corner).csv)

# hold buffer area and SLVT share of each level's database
OWN_HOLD := $(addprefix hold-buffers-,$(OWN_LEVELS))
OWN_SLVT := $(addprefix slvt-share-,$(OWN_LEVELS))
.PHONY: $(OWN_HOLD) $(OWN_SLVT)
$(OWN_HOLD): hold-buffers-%:
	$(OWN_PYTHON) scripts/hold_buffer_area.py --level koala_$* --odb $(call own_odb,$*) \
	  $(if $(OWN_VIEWS),,--logs '$(call own_logs,$*)/*.log')
$(OWN_SLVT): slvt-share-%:
	$(OWN_PYTHON) scripts/slvt_share.py --level koala_$* --odb $(call own_odb,$*)

# clock tree slew against any clock-path limit in the flow's constraints
.PHONY: clock-slew
clock-slew:
	$(OWN_PYTHON) scripts/clock_slew.py --root flow \
	  --pins $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(OWN_OUT)/flat/clock_pins_$(mode)_$(corner).csv))

# scan shift through every chain of each level's netlist
# SCAN_SIMULATOR=icarus or verilator overrides the script's choice
# (Verilator for the top, Icarus for a partition).
OWN_SCAN := $(addprefix scan-shift-,$(OWN_LEVELS))
.PHONY: $(OWN_SCAN)
$(OWN_SCAN): scan-shift-%:
	FLOW_HOME=$(OWN_FLOW_HOME) $(OWN_PYTHON) scripts/scan_shift.py --level koala_$* \
	  --netlist $(call own_netlist,$*) --out $(OWN_OUT)/scan/koala_$* --jobs $(OWN_THREADS) \
	  $(if $(SCAN_SIMULATOR),--simulator $(SCAN_SIMULATOR)) \
	  $(if $(filter mie,$*),--bank $(call own_netlist,bank) --mac $(call own_netlist,mac))

# Key bits on the top's chains: both keys written over AXI, then shift mode
# at once and every chain unloaded, once with the keys and once inverted.
# The routed netlist of flow run 49, whose keys are on the chains, fails it.
.PHONY: scan-keys-mie
scan-keys-mie:
	FLOW_HOME=$(OWN_FLOW_HOME) $(OWN_PYTHON) scripts/scan_shift.py --level koala_mie --keys \
	  --netlist $(call own_netlist,mie) --out $(OWN_OUT)/scan_keys/koala_mie --jobs $(OWN_THREADS) \
	  --bank $(call own_netlist,bank) --mac $(call own_netlist,mac)

# every clock-gate enable of the top's RTL starts at registers, with no port
# or partition output in its cone
.PHONY: gate-enables
gate-enables:
	$(OWN_PYTHON) scripts/gate_enables.py --top koala_mie --out $(OWN_OUT)/gate_enables

# four-state reset check of the top's RTL and netlist
.PHONY: control-x-rtl control-x-netlist
control-x-rtl:
	$(OWN_PYTHON) scripts/control_x.py --out $(OWN_OUT)/control_x/rtl
control-x-netlist:
	FLOW_HOME=$(OWN_FLOW_HOME) $(OWN_PYTHON) scripts/control_x.py --out $(OWN_OUT)/control_x/netlist \
	  --netlist $(call own_netlist,mie) --bank $(call own_netlist,bank) --mac $(call own_netlist,mac)

# Every check in turn, going on past a failure, with a verdict for each and
# its log under $(OWN_OUT)/logs. A check with nothing to measure reads N/A.
# The flat runs come before clock-latency and clock-slew, which read their files.
OWN_CHECKS ?= $(OWN_FLAT) clock-latency $(OWN_HOLD) $(OWN_SLVT) clock-slew $(OWN_SCAN) scan-keys-mie \
  gate-enables control-x-rtl control-x-netlist
.PHONY: own-checks
own-checks:
	@mkdir -p $(OWN_OUT)/logs; rm -f $(OWN_OUT)/verdicts; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) $$check 2>&1 | tee $(OWN_OUT)/logs/$$check.log; \
	  if [ $${PIPESTATUS[0]} -ne 0 ]; then verdict=FAIL; \
	  elif grep -q '^N/A ' $(OWN_OUT)/logs/$$check.log; then verdict=N/A; \
	  else verdict=PASS; fi; \
	  echo "$$verdict $$check" >> $(OWN_OUT)/verdicts; \
	done; \
	echo "== own checks"; cat $(OWN_OUT)/verdicts; \
	! grep -q '^FAIL' $(OWN_OUT)/verdicts

# Views of every level from a database before routing, for own-checks
# OWN_VIEWS=build/own_checks/views: a netlist, a copy of the database and
# parasitics estimated from placement (the same file serves both corners).
# Stages before the ECO lie under base: give BANK_VARIANT=base MIE_VARIANT=base.
OWN_VIEW_STAGE ?= 3_place
own_view_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,\
  $(OWN_FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))) \
  $(OWN_FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(OWN_FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x28.lib
OWN_VIEW_TARGETS := $(addprefix own-views-,$(OWN_LEVELS))
.PHONY: own-views $(OWN_VIEW_TARGETS)
own-views: $(OWN_VIEW_TARGETS)
$(OWN_VIEW_TARGETS): own-views-%:
	@mkdir -p $(OWN_OUT)/views/koala_$*
	cp $(call own_results,$*)/$(or $(OWN_VIEW_STAGE_$*),$(OWN_VIEW_STAGE)).odb $(OWN_OUT)/views/koala_$*/koala_$*.odb
	FLOW_HOME=$(OWN_FLOW_HOME) VIEWS_ODB=$(OWN_OUT)/views/koala_$*/koala_$*.odb VIEWS_OUT=$(OWN_OUT)/views/koala_$* \
	VIEWS_LIBS="$(own_view_libs) $(if $(filter mie,$*),$(call own_results,bank)/koala_bank_slow.lib $(call own_results,mac)/koala_mac_slow.lib)" \
	openroad -no_splash -threads $(OWN_THREADS) -exit scripts/odb_views.tcl 2>&1 | grep -v 'Warning.*1212'

# Cases that every check must fail on. Each target passes only when its check
# exits with an error and prints a FAIL line.
own_expect_fail = out=$$($(1) 2>&1); status=$$?; echo "$$out" | grep -v 'Warning 1212'; \
  if [ $$status -ne 0 ] && echo "$$out" | grep -q 'FAIL'; then echo "CASE PASS $@: the check failed as it must"; \
  else echo "CASE FAIL $@: the check did not fail"; exit 1; fi

OWN_CASES := case-flat-timing case-clock-latency case-clock-groups case-hold-buffers case-slvt-share case-clock-slew \
  case-scan-shift case-gate-enables case-control-x
.PHONY: own-check-cases $(OWN_CASES)
own-check-cases: $(OWN_CASES)

case-flat-timing:
	@$(call own_expect_fail,FLOW_HOME=$(OWN_FLOW_HOME) FLAT_MODE=func FLAT_CORNER=slow \
	  FLAT_TOP=tests/cases/flat_timing/koala_mie.v FLAT_BANK=tests/cases/flat_timing/koala_bank.v \
	  FLAT_MAC=tests/cases/flat_timing/koala_mac.v FLAT_TOP_SPEF=tests/cases/flat_timing/koala_mie.spef \
	  FLAT_BANK_SPEF=tests/cases/flat_timing/koala_bank.spef FLAT_MAC_SPEF=tests/cases/flat_timing/koala_mac.spef \
	  FLAT_SDC=tests/cases/flat_timing/koala_mie.sdc FLAT_OUT=$(OWN_OUT)/cases/flat_timing \
	  sta -no_splash -exit scripts/flat_timing.tcl)

case-clock-latency:
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/clock_latency.py --sinks slow=tests/cases/clock_sinks_late.csv \
	  --report $(OWN_OUT)/cases/clock_latency.rpt)

# The complete sink files give the table, and the same files without the
# response merge's flops must fail it.
clock_groups_case = $(OWN_PYTHON) scripts/clock_latency.py --report $(OWN_OUT)/cases/clock_groups.rpt \
  --table $(OWN_OUT)/cases/clock_groups.rst --run 'case $(1)' \
  --sinks slow=tests/cases/clock_latency/sinks_slow$(1).csv fast=tests/cases/clock_latency/sinks_fast$(1).csv
case-clock-groups:
	@$(call clock_groups_case,)
	@rm -f $(OWN_OUT)/cases/clock_groups.rst
	@$(call own_expect_fail,$(call clock_groups_case,_no_merge))
	@if [ -e $(OWN_OUT)/cases/clock_groups.rst ]; then echo "CASE FAIL $@: a table was written without u_merge"; exit 1; fi

$(OWN_OUT)/cases/cell_mix.odb: tests/cases/cell_mix.def scripts/case_odb.tcl
	@mkdir -p $(dir $@)
	FLOW_HOME=$(OWN_FLOW_HOME) CASE_DEF=$< CASE_ODB=$@ openroad -no_splash -exit scripts/case_odb.tcl

case-hold-buffers: $(OWN_OUT)/cases/cell_mix.odb
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/hold_buffer_area.py --level cell_mix --odb $<)

case-slvt-share: $(OWN_OUT)/cases/cell_mix.odb
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/slvt_share.py --level cell_mix --odb $<)

case-clock-slew:
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/clock_slew.py --root tests/cases/clock_slew \
	  --pins tests/cases/clock_slew/clock_pins_func_slow.csv)

# Run a scan case that must fail, and require the line of the broken chain.
scan_expect_fail = out=$$($(1) 2>&1); status=$$?; echo "$$out"; \
  if [ $$status -ne 0 ] && echo "$$out" | grep -q '^$(2)'; then echo "CASE PASS $@: the check failed as it must, at '$(2)'"; \
  else echo "CASE FAIL $@: no '$(2)'"; exit 1; fi
scan_case = FLOW_HOME=$(OWN_FLOW_HOME) $(OWN_PYTHON) scripts/scan_shift.py --level koala_mac \
  --netlist tests/cases/scan_shift_$(1)_mac.v --simulator $(2) --out $(OWN_OUT)/cases/scan_shift_$(1)_$(2)

# a flop with SE tied low, and a flop whose SE is undriven, in each simulator
case-scan-shift:
	@$(call scan_expect_fail,$(call scan_case,bad,icarus),FAIL scan shift koala_mac chain 5:)
	@$(call scan_expect_fail,$(call scan_case,bad,verilator),FAIL scan shift koala_mac chain 5:)
	@$(call scan_expect_fail,$(call scan_case,floating,icarus),FAIL scan shift koala_mac chain 3:)
	@$(call scan_expect_fail,$(call scan_case,floating,verilator),FAIL scan shift koala_mac chain 3:)

# a gate enabled from a port and one enabled from a partition output
case-gate-enables:
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/gate_enables.py --top gate_enable_bad \
	  --files tests/cases/gate_enable_bad.sv rtl/koala_clock_gate.sv --blackbox gate_enable_part \
	  --out $(OWN_OUT)/cases/gate_enables)

case-control-x:
	@$(call own_expect_fail,$(OWN_PYTHON) scripts/control_x.py --netlist tests/cases/control_x_bad_top.sv \
	  --out $(OWN_OUT)/cases/control_x)
