# Koala-MIE build

SHELL := /bin/bash
PYTHON ?= python3
VERILATOR ?= verilator
THREADS ?= 8

RTL_PKG := rtl/koala_pkg.sv
RTL := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/koala_*.sv)))
MACRO_MODELS := $(wildcard rtl/macros/*.sv) tb/models/ICGx1_ASAP7_75t_R.sv

.PHONY: all rtl model model-test unit bench signoff-function ci views signoff clean

all: rtl bench

# lint the whole RTL
rtl:
	@mkdir -p build/lint
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  --top-module koala_mie $(RTL) $(MACRO_MODELS)

# protocol model check (outside CI)
model:
	bash model/murphi/run.sh

# reference model tests
model-test:
	$(PYTHON) -m pytest -q model

# unit testbenches
unit:
	@set -e; for script in tests/*/run.sh; do echo "== $$script"; bash $$script; done

# top-level testbench on the RTL
bench:
	bash tb/run.sh

# sign-off function checks at the top
signoff-function:
	signoff run signoff/koala_mie.toml --only lock,design,bench --out build/signoff/koala_mie.function

-include flow/flow.mk

clean:
	rm -rf build/*
