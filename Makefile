# Koala-MIE build

SHELL := /bin/bash
PYTHON ?= python3
VERILATOR ?= verilator
THREADS ?= 8
# The top's flow runs alone once the partitions are built, at a thread count
# of its own.
TOP_THREADS ?= 12

RTL_PKG := rtl/koala_pkg.sv
RTL := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/koala_*.sv)))
MACRO_MODELS := $(wildcard rtl/macros/*.sv) tb/models/ICGx1_ASAP7_75t_R.sv

.PHONY: all rtl model model-test unit review in1 bench seeds signoff-function ci ci-checks ci-physical ci-bank ci-mac ci-top views signoff \
  signoff-flow-bank signoff-flow-mac signoff-flow-mie clean

all: rtl bench

# lint the whole RTL
rtl:
	@mkdir -p build/lint
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  --top-module koala_mie scripts/lint_waivers.vlt $(RTL) $(MACRO_MODELS)

# protocol model check (outside CI)
model:
	bash model/murphi/run.sh

# reference model tests
model-test:
	$(PYTHON) -m pytest -q model

# unit testbenches (the review's directed cases run under make review)
unit:
	@set -e; for script in $(filter-out tests/review/run.sh tests/in1/run.sh,$(wildcard tests/*/run.sh)) tests/bank/run_netlist.sh; do \
	  echo "== $$script"; bash $$script; done

# Directed cases of the design-review findings. The cases listed in
# tests/review/misses must fail, as known misses; every other case must pass.
review:
	@mkdir -p build/review_cases
	@bash tests/review/run.sh > build/review_cases/review.log 2>&1; cat build/review_cases/review.log; \
	status=0; \
	for name in $$(awk '$$2 == "pass" {print $$1}' build/review_cases/review.log); do \
	  if grep -q "^$$name " tests/review/misses; then echo "review: $$name passes but is listed as a miss"; status=1; fi; \
	done; \
	for name in $$(awk '$$2 == "FAIL" {print $$1}' build/review_cases/review.log); do \
	  if grep -q "^$$name " tests/review/misses; then echo "review: known miss $$(grep "^$$name " tests/review/misses)"; \
	  else echo "review: $$name fails and is not listed"; status=1; fi; \
	done; \
	grep -q "passed, .* failed$$" build/review_cases/review.log || { echo "review: no result line"; status=1; }; \
	exit $$status

# Directed cases of IN-1 and of its parked nodes from the top's ports, on the
# RTL that IN1_RTL names, one after another. The cases listed in
# tests/in1/misses must fail, as known misses; every other case must pass.
IN1_RTL ?= rtl
IN1_CASES ?= in1 in1_park in1_park_parent rp_dead rp_stall rp_busy rq_queue rq_fill rq_skid rq_block rq_storm rq_window
in1:
	@mkdir -p build/in1
	@status=0; for name in $(IN1_CASES); do \
	  result=0; bash tests/in1/run.sh $(IN1_RTL) $$name > build/in1/$$name.log 2>&1 || result=1; \
	  grep -v -e 'pass:' -e 'INIT running' build/in1/$$name.log; \
	  if grep -q "^$$name " tests/in1/misses; then \
	    if [ $$result -eq 0 ]; then echo "in1: $$name passes but is listed as a miss"; status=1; \
	    else echo "in1: known miss $$(grep "^$$name " tests/in1/misses)"; fi; \
	  elif [ $$result -ne 0 ]; then echo "in1: $$name fails and is not listed"; status=1; fi; \
	done; exit $$status

# top-level testbench on the RTL
bench:
	bash tb/run.sh

# The bench's random runs under more seeds. The runs listed in tb/misses must
# fail, as known misses; every other run must pass.
seeds: bench
	bash tb/seeds.sh

# sign-off function checks at the top
signoff-function:
	signoff run signoff/koala_mie.early.toml -j 6 --only lock,design,bench,mutants,coverage --out build/signoff/koala_mie.function

-include flow/flow.mk
include scripts/own_checks.mk

# CI: every check side by side on the machine's cores. The unit, function
# and review runs have build folders of their own. The flow takes the bank to
# global placement with its gate and on to detailed placement for the
# floorplan check, beside the MAC's placement, and each level's early sign-off
# runs as soon as its database is there. The top synthesizes against the
# partitions' placed views last.
ci:
	$(MAKE) -j4 ci-checks signoff-function ci-physical review seeds

ci-checks:
	$(MAKE) model-test unit in1 own-check-cases gate-enables

# the flow gates and early sign-off runs
ci-physical:
	$(MAKE) -j2 ci-bank ci-mac
	$(MAKE) ci-top

BANK_GP := build/flow/koala_bank/results/asap7/koala_bank/base/3_3_place_gp.odb
BANK_PLACED := build/flow/koala_bank/results/asap7/koala_bank/base/3_place.odb
MAC_SYNTH := build/flow/koala_mac/results/asap7/koala_mac/base/1_2_yosys.v
TOP_SYNTH := build/flow/koala_mie/results/asap7/koala_mie/base/1_2_yosys.v

ci-bank:
	$(MAKE) -f flow/flow.mk bank-place-check FLOW_CORES=6
	$(MAKE) -f flow/flow.mk bank-place FLOW_CORES=6
	openroad -no_splash -python -exit scripts/check_floorplan.py --level koala_bank --odb $(BANK_PLACED)
	$(MAKE) -f flow/flow.mk bank-abstract FLOW_CORES=4 ABSTRACT_STAGE=3_place BANK_VARIANT=base
	signoff run signoff/koala_bank.toml -j 4 --early $(BANK_GP) --out build/signoff/koala_bank.early

ci-mac:
	$(MAKE) -f flow/flow.mk mac-place FLOW_CORES=3
	$(MAKE) -f flow/flow.mk mac-abstract FLOW_CORES=3 ABSTRACT_STAGE=3_place
	signoff run signoff/koala_mac.toml -j 3 --early $(MAC_SYNTH) --out build/signoff/koala_mac.early

ci-top:
	$(MAKE) -f flow/flow.mk mie-synth FLOW_CORES=4 BANK_VARIANT=base
	signoff run signoff/koala_mie.early.toml -j 4 --early $(TOP_SYNTH) --out build/signoff/koala_mie.early

# Full build of every level from synthesis to GDS, then sign-off of each
# level with its own output folder and the project's own checks. The two
# partitions are built side by side, each at the 8 threads of its signed-off
# runs, since the router's result depends on the thread count. Their
# sign-off runs beside the top's flow. A level that fails does not stop the others: each sign-off run leaves
# its exit status in build/signoff/status, and the target fails at the end.
SIGNOFF_LEVELS := koala_bank koala_mac koala_mie
signoff:
	@mkdir -p build/signoff; rm -f build/signoff/status
	$(MAKE) -j2 signoff-flow-bank signoff-flow-mac
	$(MAKE) -j3 signoff-flow-mie signoff-run-koala_bank signoff-run-koala_mac
	$(MAKE) signoff-run-koala_mie
	@status=0; \
	echo "== own checks"; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) own-check-cases || status=1; \
	echo "== sign-off"; cat build/signoff/status; \
	if grep -qv '^0 ' build/signoff/status; then status=1; fi; \
	exit $$status

# A level's timing ECO runs when its stamp (flow/scripts/stage_stamp.py
# check-eco) finds that the routed level, the partitions' views, the ECO's
# scripts or its rounds have changed, or its results are missing.
signoff-flow-bank:
	$(MAKE) -f flow/flow.mk bank-finish FLOW_CORES=8
	python3 flow/scripts/stage_stamp.py check-eco koala_bank --rounds 1 || { \
	  $(MAKE) -f flow/flow.mk bank-eco FLOW_CORES=8 && \
	  python3 flow/scripts/stage_stamp.py record-eco koala_bank --rounds 1; }
	$(MAKE) -f flow/flow.mk bank-abstract FLOW_CORES=8

signoff-flow-mac:
	$(MAKE) -f flow/flow.mk mac-finish FLOW_CORES=8
	$(MAKE) -f flow/flow.mk mac-abstract FLOW_CORES=8

# The top's timing ECO runs twice. The first round's repairs estimate the
# wires of the nets that it changes, and its reroute left setup -2.7 ps and
# hold -5.6 ps at sign-off (flow run 87); the second repairs on the first
# round's extracted wires and writes over its results.
signoff-flow-mie:
	$(MAKE) -f flow/flow.mk mie-finish FLOW_CORES=$(TOP_THREADS)
	python3 flow/scripts/stage_stamp.py check-eco koala_mie --rounds 2 || { \
	  $(MAKE) -f flow/flow.mk mie-eco FLOW_CORES=$(TOP_THREADS) && \
	  $(MAKE) -f flow/flow.mk mie-eco FLOW_CORES=$(TOP_THREADS) ECO_FROM=eco ECO_TO=eco && \
	  python3 flow/scripts/stage_stamp.py record-eco koala_mie --rounds 2; }

# Sign-off jobs of each level. The partitions' runs share the machine with
# the top's flow; the top's runs alone. A make variable given on the command
# line reaches every level, so each level has a name of its own.
SIGNOFF_JOBS_koala_bank ?= 4
SIGNOFF_JOBS_koala_mac ?= 3
SIGNOFF_JOBS_koala_mie ?= $(THREADS)
# SIGNOFF_FLAGS=--release makes each level's run a release run.
SIGNOFF_FLAGS ?=
signoff-run-%:
	@echo "== signoff $* (-j $(SIGNOFF_JOBS_$*))"
	@signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) $(SIGNOFF_FLAGS) --out build/signoff/$*; echo "$$? $*" >> build/signoff/status

clean:
	rm -rf build/*
