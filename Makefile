# ============================================================================
# Makefile
# Sukhona-ZGW build, test and sign-off targets
# ============================================================================

SHELL      := /bin/bash
TOP        := sukhona_zgw
CONFIG     := signoff/$(TOP).toml
BUILD      := build
PYTHON     ?= python3
THREADS    ?= 4

.PHONY: all test model-test lint function signoff clean

all: test

# ---------------------------------------------------------------- tests run by CI
test: model-test lint four-state four-state-bad function flow-ci

model-test:
	$(PYTHON) -m pytest -q tests

lint:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --timescale 1ns/1ps --top-module $(TOP) rtl/lint.vlt \
	  $(foreach model,$(wildcard tb/models/*.v),-v $(model)) \
	  -v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v \
	  $(shell $(PYTHON) scripts/design_files.py rtl)

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# ---------------------------------------------------------------- sign-off
# Every result from a clean checkout to GDS, the sign-off command in both
# modes, then the project's own checks on the final design. Each step runs
# even when an earlier check fails, and the target fails if any did.
SIGNOFF_CHECKS = four-state four-state-bad floorplan-check routed-check clock-report \
                 clock-report-case scan-shift scan-shift-bad idle-ratio idle-ratio-bad
FINAL_NETLIST  = $(PNR_RESULTS)/6_final.v
# The whole run's own process holds 30 to 32 GB; on a 47 GB machine it
# completed at -j 2 and was stopped by the out-of-memory handler at -j 3.
SIGNOFF_JOBS  ?= 2

signoff:
	$(MAKE) --no-print-directory flow-place FLOW_CORES=7
	$(MAKE) --no-print-directory pnr-input
	$(MAKE) --no-print-directory pnr-gds
	failed=""; \
	signoff run $(CONFIG) --record -j $(SIGNOFF_JOBS) || failed="$$failed signoff"; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check PNR_STAGE=6_final FLOW_STAGE=3_place \
	    SCAN_NETLIST=$(FINAL_NETLIST) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

include flow/flow.mk
include flow/pnr.mk
include model/model.mk
include scripts/checks.mk
-include scripts/power.mk
include flow/views.mk

clean:
	rm -rf $(BUILD)/*
