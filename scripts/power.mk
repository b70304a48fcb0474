# ============================================================================
# power.mk
# Idle against full-load standard-cell power
# ============================================================================

PYTHON        ?= python3
POWER_WORK    ?= $(CURDIR)/build/power
POWER_RESULTS ?= $(CURDIR)/build/pnr/results/sky130hd/sukhona_zgw/base
POWER_ODB     ?= $(CURDIR)/build/flow/results/sky130hd/sukhona_zgw/base/3_place.odb
POWER_THREADS ?= 4
POWER_TIMEOUT ?= 1800

.PHONY: power-netlist idle-ratio idle-ratio-bad

# ---------------------------------------------------------------- netlist
# The final netlist with its parasitics once routing has written both, else
# a netlist written here from a copy of the placed database, without
# parasitics. Flow results are only tested for in recipes, because a flow
# result as a prerequisite would make make rebuild the flow.
POWER_FINAL    = $(POWER_RESULTS)/6_final
POWER_PLACED   = $(POWER_WORK)/placed/3_place.v
POWER_NETLIST ?= $(if $(and $(wildcard $(POWER_FINAL).v),$(wildcard $(POWER_FINAL).spef)),$(POWER_FINAL).v,$(POWER_PLACED))
POWER_SPEF    ?= $(if $(filter $(POWER_FINAL).v,$(POWER_NETLIST)),$(POWER_FINAL).spef)

power-netlist:
	@if [ "$(POWER_NETLIST)" = "$(POWER_PLACED)" ]; then \
	  test -f $(POWER_ODB) || { echo "idle-ratio: FAIL: no final netlist and no database $(POWER_ODB)"; exit 1; }; \
	  mkdir -p $(dir $(POWER_PLACED)); \
	  cp $(POWER_ODB) $(dir $(POWER_PLACED))3_place.odb; \
	  echo "read_db $(dir $(POWER_PLACED))3_place.odb; write_verilog $(POWER_PLACED)" > $(dir $(POWER_PLACED))write_netlist.tcl; \
	  rm -f $(POWER_PLACED); \
	  openroad -no_init -no_splash -threads $(POWER_THREADS) -exit $(dir $(POWER_PLACED))write_netlist.tcl \
	    > $(dir $(POWER_PLACED))write_netlist.log 2>&1 && test -s $(POWER_PLACED) \
	    || { tail -20 $(dir $(POWER_PLACED))write_netlist.log; echo "idle-ratio: FAIL: no netlist from $(POWER_ODB)"; exit 1; }; \
	  echo "idle-ratio: no final netlist with SPEF, so the placed netlist from $(POWER_ODB), without parasitics"; \
	else \
	  test -f $(POWER_NETLIST) || { echo "idle-ratio: FAIL: no netlist $(POWER_NETLIST)"; exit 1; }; \
	  echo "idle-ratio: $(POWER_NETLIST) with $(or $(POWER_SPEF),no SPEF)"; \
	fi

# ---------------------------------------------------------------- idle ratio
idle-ratio: power-netlist
	$(PYTHON) scripts/idle_ratio.py $(POWER_NETLIST) $(POWER_SPEF) --out $(POWER_WORK) \
	  --threads $(POWER_THREADS) --timeout $(POWER_TIMEOUT)

# The full-load window's activity given as the idle window must fail on a
# ratio near 100%.
IDLE_RATIO_BAD = tests/cases/idle_ratio_full_as_idle.windows

idle-ratio-bad: power-netlist
	mkdir -p $(POWER_WORK)/bad
	! $(PYTHON) scripts/idle_ratio.py $(POWER_NETLIST) $(POWER_SPEF) --windows $(IDLE_RATIO_BAD) \
	  --out $(POWER_WORK)/bad --threads $(POWER_THREADS) --timeout $(POWER_TIMEOUT) \
	  > $(POWER_WORK)/bad/idle_ratio.log 2>&1
	grep -Eq "^idle-ratio: FAIL: ratio (9[5-9]|10[0-5])\.[0-9]% above 15%" $(POWER_WORK)/bad/idle_ratio.log
	! grep -q Traceback $(POWER_WORK)/bad/idle_ratio.log
	@echo "idle-ratio-bad: $(IDLE_RATIO_BAD) rejected on the ratio"
