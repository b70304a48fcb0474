# ============================================================================
# checks.mk
# Four-state reset and scan shift simulations
# ============================================================================

PYTHON         ?= python3
CHECKS_WORK    ?= $(CURDIR)/build/checks
CHECKS_RESULTS ?= $(CURDIR)/build/flow/results/sky130hd/sukhona_zgw/base
CHECKS_THREADS ?= 4

.PHONY: four-state four-state-bad scan-shift scan-shift-bad

# ---------------------------------------------------------------- four-state reset
four-state:
	$(PYTHON) scripts/four_state.py --out $(CHECKS_WORK)/four_state --timeout 300

# Each case is a patch and the output that must be reported unknown: the
# AHB slave without the reset of hreadyout, and the verify unit without the
# reset of its limit-drop events, which leaves the LIMIT_DROPS statistics
# unknown on hrdata.
FOUR_STATE_BAD = four_state_ahb_no_reset:hreadyout \
                 four_state_verify_limit_drop_no_reset:hrdata

four-state-bad:
	mkdir -p $(CHECKS_WORK)
	@for case in $(FOUR_STATE_BAD); do \
	  name=$${case%%:*}; output=$${case##*:}; \
	  log=$(CHECKS_WORK)/$$name.log; \
	  if $(PYTHON) scripts/four_state.py --patch tests/cases/$$name.patch --out $(CHECKS_WORK)/$$name \
	       --timeout 300 > $$log 2>&1; then \
	    echo "four-state-bad: $$name passed, see $$log"; exit 1; \
	  fi; \
	  if ! grep -q "^four-state: FAIL: $$output unknown" $$log; then \
	    echo "four-state-bad: $$name did not fail on $$output, see $$log"; exit 1; \
	  fi; \
	  echo "four-state-bad: tests/cases/$$name.patch rejected ($$output unknown)"; \
	done

# ---------------------------------------------------------------- scan shift
# The final netlist once the flow has written it, else one written here
# from the placed database. SCAN_NETLIST=path picks any other. Nothing here
# may depend on a flow result as a make target, or make would rebuild the
# flow to bring it up to date.
SCAN_ODB      = $(CHECKS_RESULTS)/3_place.odb
SCAN_PLACED   = $(CHECKS_WORK)/scan_netlist/3_place.v
SCAN_NETLIST ?= $(or $(wildcard $(CHECKS_RESULTS)/6_final.v),$(SCAN_PLACED))

.PHONY: scan-netlist
scan-netlist:
	@if [ "$(SCAN_NETLIST)" = "$(SCAN_PLACED)" ]; then \
	  test -f $(SCAN_ODB) || { echo "no database $(SCAN_ODB)"; exit 1; }; \
	  mkdir -p $(dir $(SCAN_PLACED)); \
	  echo "read_db $(SCAN_ODB); write_verilog $(SCAN_PLACED)" > $(dir $(SCAN_PLACED))write_netlist.tcl; \
	  echo "writing $(SCAN_PLACED) from $(SCAN_ODB)"; \
	  openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit $(dir $(SCAN_PLACED))write_netlist.tcl \
	    > $(dir $(SCAN_PLACED))write_netlist.log 2>&1 && test -s $(SCAN_PLACED) \
	    || { tail -20 $(dir $(SCAN_PLACED))write_netlist.log; rm -f $(SCAN_PLACED); exit 1; }; \
	else \
	  test -f $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST)"; exit 1; }; \
	fi

scan-shift: scan-netlist
	$(PYTHON) scripts/scan_shift.py $(SCAN_NETLIST) --out $(CHECKS_WORK)/scan_shift --timeout 600

# A clock gate with its test enable tied low must fail in the simulation,
# and a scan input cut from its chain when the chains are read.
SCAN_BAD      = $(CHECKS_WORK)/scan_shift_bad
SCAN_BAD_MAKE = $(PYTHON) tests/cases/scan_shift_bad_netlist.py $(SCAN_NETLIST)

scan-shift-bad: scan-netlist
	mkdir -p $(SCAN_BAD)
	$(SCAN_BAD_MAKE) $(SCAN_BAD)/tie_sce.v --fault tie-sce
	! $(PYTHON) scripts/scan_shift.py $(SCAN_BAD)/tie_sce.v --out $(SCAN_BAD)/tie_sce --timeout 600 \
	  > $(SCAN_BAD)/tie_sce.log 2>&1
	grep -Eq "^scan-shift: FAIL: chain [0-9]+ (shifts|changed)" $(SCAN_BAD)/tie_sce.log
	$(SCAN_BAD_MAKE) $(SCAN_BAD)/cut.v --fault cut
	! $(PYTHON) scripts/scan_shift.py $(SCAN_BAD)/cut.v --out $(SCAN_BAD)/cut --timeout 600 \
	  > $(SCAN_BAD)/cut.log 2>&1
	grep -Eq "^scan-shift: FAIL: chain [0-9]+ after [0-9]+ flops: .* reaches nothing" $(SCAN_BAD)/cut.log
	! grep -q Traceback $(SCAN_BAD)/*.log
	@echo "scan-shift-bad: both netlist faults rejected"
