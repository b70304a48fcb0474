# ============================================================================
# model.mk
# Murphi model checks, run outside CI
# ============================================================================

# Needs rumur (apt-get install rumur) and gcc

MODEL_BUILD   := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_NAMES   := zgw_messages zgw_context_pipeline
MODEL_FAULTS  := $(patsubst tests/cases/%.sed,%,$(wildcard tests/cases/model_*.sed))

MODEL_RUMUR := rumur --deadlock-detection stuck --threads $(MODEL_THREADS)

# One thread makes the counterexample of a seeded fault the same on every run
MODEL_RUMUR_SINGLE := rumur --deadlock-detection stuck --threads 1
MODEL_CC    := gcc -O2 -mcx16

.PHONY: model model-check model-negative model-force

model: model-check model-negative

# Runs one at a time, each with its own threads, and always again
.NOTPARALLEL: model-check model-negative
model-force:

# ---------------------------------------------------------------- models as written
model-check: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.pass)

$(MODEL_BUILD)/%.pass: model/murphi/%.m model-force
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur >/dev/null || { echo "MODEL FAIL $*: rumur not installed"; exit 1; }
	rm -f $@
	$(MODEL_RUMUR) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E "states, .* rules fired" $(MODEL_BUILD)/$*.log | sed "s/^[[:space:]]*/$*: /"; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$*.log; then \
	  echo "MODEL FAIL $*: exit $$status after $$seconds s, see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "MODEL PASS $*: $$seconds s"
	@touch $@

# ---------------------------------------------------------------- seeded faults, each must fail
# Each case in tests/cases names its model and the assertion that must fire.
model-negative: $(MODEL_FAULTS:%=$(MODEL_BUILD)/%.caught)

$(MODEL_BUILD)/%.caught: tests/cases/%.sed model-force
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur >/dev/null || { echo "MODEL FAIL $*: rumur not installed"; exit 1; }
	rm -f $@
	@name=$$(sed -n 's/^# model: //p' $<); \
	expect=$$(sed -n 's/^# expect: //p' $<); \
	sed -f $< model/murphi/$$name.m > $(MODEL_BUILD)/$*.m; \
	if cmp -s model/murphi/$$name.m $(MODEL_BUILD)/$*.m; then \
	  echo "MODEL FAIL $*: the case changes nothing in $$name.m"; exit 1; \
	fi; \
	$(MODEL_RUMUR_SINGLE) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m || exit 1; \
	$(MODEL_CC) -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c -lpthread || exit 1; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	  echo "MODEL FAIL $*: seeded fault not found (exit $$status)"; exit 1; \
	fi; \
	if ! grep -q "Assertion failed: .*: $$expect" $(MODEL_BUILD)/$*.log; then \
	  echo "MODEL FAIL $*: failed without '$$expect', see $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "MODEL PASS $*: fault found ($$expect)"
	@touch $@
