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

.PHONY: all test model-test lint function clean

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
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/function

include flow/flow.mk
include flow/pnr.mk
include model/model.mk
include scripts/checks.mk
-include scripts/power.mk

clean:
	rm -rf $(BUILD)/*
