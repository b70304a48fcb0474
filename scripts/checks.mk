# ============================================================================
# checks.mk
# Four-state reset and scan shift simulations
# ============================================================================

CHECKS_WORK    ?= $(CURDIR)/build/checks
CHECKS_PYTHON  ?= python3
CHECKS_TIMEOUT ?= 300

.PHONY: four-state four-state-bad scan-shift scan-shift-bad

# ---------------------------------------------------------------- four-state reset
four-state:
	$(CHECKS_PYTHON) scripts/four_state.py --out $(CHECKS_WORK)/four_state --timeout $(CHECKS_TIMEOUT)

# The AHB slave without the reset of hreadyout must fail on that output.
FOUR_STATE_BAD = tests/cases/four_state_ahb_no_reset.patch

four-state-bad:
	mkdir -p $(CHECKS_WORK)
	! $(CHECKS_PYTHON) scripts/four_state.py --patch $(FOUR_STATE_BAD) --out $(CHECKS_WORK)/four_state_bad \
	  --timeout $(CHECKS_TIMEOUT) > $(CHECKS_WORK)/four_state_bad.log 2>&1
	grep -q "^four-state: FAIL: hreadyout unknown" $(CHECKS_WORK)/four_state_bad.log
	@echo "four-state-bad: $(FOUR_STATE_BAD) rejected"
