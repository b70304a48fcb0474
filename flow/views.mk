# ============================================================================
# views.mk
# Hand-off views of the routed block and their checks
# ============================================================================

VIEWS_DIR     ?= $(CURDIR)/build/views
VIEWS_SOURCE  ?= $(PNR_RESULTS)
VIEWS_ODB      = $(VIEWS_SOURCE)/6_final.odb
VIEWS_SCRIPTS  = $(CURDIR)/flow/scripts/views
VIEWS_LOGS     = $(VIEWS_DIR)/logs
VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_CASES    = $(VIEWS_DIR)/cases
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)
VIEWS_THREADS ?= 4

VIEWS_OPENROAD = openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit
VIEWS_STA      = sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# Each step's time and peak memory are added to times.txt in its log folder.
views_timed = /usr/bin/time -a -o $(VIEWS_CHECK_LOGS)/times.txt -f "%e s  %M kB  $(1)"

# ---------------------------------------------------------------- kit
VIEWS_KIT      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
VIEWS_TECH_LEF = $(VIEWS_KIT)/techlef/sky130_fd_sc_hd__nom.tlef
VIEWS_RULES    = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
VIEWS_SRAM_LIB = $(foreach m,$(SRAMS),$(FLOW_VIEWS)/$(m)_TT_1p8V_25C.lib)

# Sign-off's corners, each with the kit's extraction rules for it. The
# timing model is written and checked at the slow and the fast one.
VIEWS_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_TIMING  = ss_100C_1v60 ff_n40C_1v95
VIEWS_MODES   = func shift

rules_ss_100C_1v60 = max
rules_tt_025C_1v80 = nom
rules_ff_n40C_1v95 = min
libs_ss_100C_1v60  = $(VIEWS_KIT)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS_SRAM_LIB)
libs_ff_n40C_1v95  = $(VIEWS_KIT)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(VIEWS_SRAM_LIB)

# ---------------------------------------------------------------- files
VIEWS_NETLIST     = $(VIEWS_DIR)/netlist/sukhona_zgw.v
VIEWS_NETLIST_PWR = $(VIEWS_DIR)/netlist/sukhona_zgw_pwr.v
VIEWS_LEF         = $(VIEWS_DIR)/lef/sukhona_zgw.lef
VIEWS_GDS         = $(VIEWS_DIR)/gds/sukhona_zgw.gds
VIEWS_CLOCK       = $(VIEWS_DIR)/clock/sukhona_zgw_clock_report.txt
VIEWS_OUTLINE     = $(VIEWS_WORK)/sukhona_zgw_outline.txt
VIEWS_MODEL_SDC   = $(VIEWS_WORK)/sukhona_zgw_model.sdc
views_spef        = $(VIEWS_DIR)/spef/sukhona_zgw_$(1).spef
views_sdc         = $(VIEWS_DIR)/sdc/sukhona_zgw_$(1).sdc
views_liberty     = $(VIEWS_DIR)/liberty/sukhona_zgw_$(1).lib

VIEWS_STEPS = $(addprefix spef-,$(VIEWS_CORNERS)) netlist $(addprefix sdc-,$(VIEWS_MODES)) \
              model-sdc $(addprefix liberty-,$(VIEWS_TIMING)) gds clock-report
VIEWS_CHECKS = lef $(addprefix sta-,$(VIEWS_MODES)) $(addprefix liberty-,$(VIEWS_TIMING)) gds

.PHONY: views views-input views-netlist views-model-sdc views-gds views-clock-report
.PHONY: views-check views-check-lef views-check-gds views-check-cases

# ---------------------------------------------------------------- views
# The steps run one after another, since each OpenROAD or OpenSTA session
# on the routed block holds several GB. A missed clock target does not stop
# the views, and the clock report's verdict is printed at the end.
views: views-input
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_LOGS) $(VIEWS_WORK)
	for step in $(VIEWS_STEPS); do \
	  $(MAKE) --no-print-directory views-$$step || { echo "views: step $$step failed"; exit 1; }; \
	done
	@echo "views: written to $(VIEWS_DIR) from $(VIEWS_SOURCE)"
	@cat $(VIEWS_LOGS)/times.txt
	@grep "^clock report: " $(VIEWS_CLOCK)

views-input:
	@for file in $(VIEWS_ODB) $(VIEWS_SOURCE)/6_final.gds $(VIEWS_SOURCE)/6_final.spef $(VIEWS_SRAM_LIB); do \
	  test -f $$file || { echo "views: no $$file"; exit 1; }; \
	done

views-spef-%:
	mkdir -p $(VIEWS_DIR)/spef
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_RULES=$(VIEWS_RULES).$(rules_$*).calibre VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) \
	  VIEWS_SPEF=$(call views_spef,$*) \
	  $(call views_timed,spef $*) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/spef.tcl \
	  > $(VIEWS_LOGS)/spef_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/spef_$*.log; exit 1; }

views-netlist:
	mkdir -p $(VIEWS_DIR)/netlist $(VIEWS_DIR)/lef
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) \
	  $(call views_timed,netlist and abstract) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/netlist_lef.tcl \
	  > $(VIEWS_LOGS)/netlist_lef.log 2>&1 || { tail -20 $(VIEWS_LOGS)/netlist_lef.log; exit 1; }
	$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/lef_abstract.py $(VIEWS_WORK)/sukhona_zgw_abstract.lef \
	  $(VIEWS_TECH_LEF) $(VIEWS_LEF)

# Both corners are loaded, so that each budget's reference register lies
# near the mean arrival at either.
views-sdc-%:
	mkdir -p $(VIEWS_DIR)/sdc
	VIEWS_MODE=$* VIEWS_MODE_SDC=$(CURDIR)/flow/constraints/sukhona_zgw_$*.sdc VIEWS_SDC=$(call views_sdc,$*) \
	  VIEWS_ODB=$(VIEWS_ODB) VIEWS_LIBS_SS="$(libs_ss_100C_1v60)" VIEWS_LIBS_FF="$(libs_ff_n40C_1v95)" \
	  VIEWS_SPEF_SS=$(call views_spef,ss_100C_1v60) VIEWS_SPEF_FF=$(call views_spef,ff_n40C_1v95) \
	  $(call views_timed,sdc $*) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/sdc.tcl \
	  > $(VIEWS_LOGS)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/sdc_$*.log; exit 1; }

views-model-sdc:
	$(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/model_sdc.py $(call views_sdc,func) $(VIEWS_MODEL_SDC)

views-liberty-%:
	mkdir -p $(VIEWS_DIR)/liberty
	VIEWS_CORNER=$* VIEWS_LIBS="$(libs_$*)" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(call views_spef,$*) \
	  VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC) VIEWS_LIBERTY=$(call views_liberty,$*) \
	  $(call views_timed,liberty $*) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/liberty.tcl \
	  > $(VIEWS_LOGS)/liberty_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/liberty_$*.log; exit 1; }

views-gds:
	mkdir -p $(VIEWS_DIR)/gds
	cp $(VIEWS_SOURCE)/6_final.gds $(VIEWS_GDS)

# The project's clock report on the same database, with the handed SPEF
# of each corner. It exits non-zero on a missed target.
views-clock-report:
	mkdir -p $(VIEWS_DIR)/clock $(VIEWS_WORK)/orfs
	rm -f $(VIEWS_CLOCK)
	-CLOCK_REPORT_ODB=$(VIEWS_ODB) CLOCK_REPORT_FILE=$(VIEWS_CLOCK) \
	  CLOCK_REPORT_SPEF_SLOW=$(call views_spef,ss_100C_1v60) CLOCK_REPORT_SPEF_FAST=$(call views_spef,ff_n40C_1v95) \
	  $(call views_timed,clock report) $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(VIEWS_WORK)/orfs NUM_CORES=$(VIEWS_THREADS) \
	  run RUN_SCRIPT=$(PNR_SCRIPTS)/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
	  > $(VIEWS_LOGS)/clock_report.log 2>&1
	@grep -Eq "^clock report: [0-9]+ passed, [0-9]+ failed" $(VIEWS_CLOCK) \
	  || { echo "views: the clock report did not finish"; tail -20 $(VIEWS_LOGS)/clock_report.log; exit 1; }
	@grep -Eq "^clock report: [0-9]+ passed, 0 failed" $(VIEWS_CLOCK) \
	  || echo "views: the clock report misses targets, $$(grep '^clock report: ' $(VIEWS_CLOCK))"

# ---------------------------------------------------------------- checks
# Each view is read once by a tool that uses it. Every check runs even when
# an earlier one fails, and the target fails if any did.
views-check:
	failed=""; \
	for check in $(VIEWS_CHECKS); do \
	  $(MAKE) --no-print-directory views-check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "views-check: failed:$$failed"; exit 1; fi; \
	echo "views-check: every view read back"

# VIEWS_CHECK_LEF, _SPEF, _SDC, _LIBERTY and _GDS point a check at a
# damaged copy (views-check-cases).
VIEWS_CHECK_LEF  ?= $(VIEWS_LEF)
VIEWS_CHECK_SPEF ?= $(call views_spef,ss_100C_1v60)
VIEWS_CHECK_GDS  ?= $(VIEWS_GDS)
VIEWS_CHECK_LOGS ?= $(VIEWS_LOGS)
VIEWS_CHECK_WORK ?= $(VIEWS_WORK)

views-check-lef:
	mkdir -p $(VIEWS_CHECK_LOGS)
	VIEWS_TECH_LEF=$(VIEWS_TECH_LEF) VIEWS_LEF=$(VIEWS_CHECK_LEF) VIEWS_NETLIST=$(VIEWS_NETLIST_PWR) \
	  VIEWS_OUTLINE=$(VIEWS_OUTLINE) \
	  $(call views_timed,check lef) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/check_lef.tcl \
	  > $(VIEWS_CHECK_LOGS)/check_lef.log 2>&1; \
	  status=$$?; grep "^check lef" $(VIEWS_CHECK_LOGS)/check_lef.log; exit $$status

# Netlist, SPEF and SDC at the slow corner, one mode per session
views-check-sta-%:
	mkdir -p $(VIEWS_CHECK_LOGS) $(VIEWS_CHECK_WORK)/check_$*
	VIEWS_LIBS="$(libs_ss_100C_1v60)" VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$(VIEWS_CHECK_SPEF) \
	  VIEWS_SDC=$(or $(VIEWS_CHECK_SDC),$(call views_sdc,$*)) VIEWS_WORK=$(VIEWS_CHECK_WORK)/check_$* \
	  $(call views_timed,check sta $*) $(VIEWS_STA) $(VIEWS_SCRIPTS)/check_sta.tcl \
	  > $(VIEWS_CHECK_LOGS)/check_sta_$*.log 2>&1; \
	  status=$$?; grep "^check sta" $(VIEWS_CHECK_LOGS)/check_sta_$*.log; exit $$status

# The model in a small top against the netlist with its SPEF. The netlist's
# figures are kept in work/, so that a damaged model is checked alone.
views-check-liberty-%: $(VIEWS_WORK)/arcs_%.tsv
	mkdir -p $(VIEWS_CHECK_LOGS) $(VIEWS_CHECK_WORK)
	VIEWS_CORNER=$* VIEWS_LIBERTY=$(or $(VIEWS_CHECK_LIBERTY),$(call views_liberty,$*)) \
	  VIEWS_REFERENCE=$< VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC) \
	  VIEWS_SDC=$(call views_sdc,func) VIEWS_WORK=$(VIEWS_CHECK_WORK) \
	  $(call views_timed,check liberty $*) $(VIEWS_STA) $(VIEWS_SCRIPTS)/check_liberty.tcl \
	  > $(VIEWS_CHECK_LOGS)/check_liberty_$*.log 2>&1; \
	  status=$$?; grep "^check liberty" $(VIEWS_CHECK_LOGS)/check_liberty_$*.log; exit $$status

.SECONDARY: $(foreach corner,$(VIEWS_TIMING),$(VIEWS_WORK)/arcs_$(corner).tsv)

$(VIEWS_WORK)/arcs_%.tsv: $(VIEWS_NETLIST) $(call views_spef,%) $(VIEWS_MODEL_SDC)
	VIEWS_LIBS="$(libs_$*)" VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_SPEF=$(call views_spef,$*) \
	  VIEWS_MODEL_SDC=$(VIEWS_MODEL_SDC) VIEWS_SDC=$(call views_sdc,func) VIEWS_REFERENCE=$@.part \
	  $(call views_timed,netlist arcs $*) $(VIEWS_STA) $(VIEWS_SCRIPTS)/liberty_reference.tcl \
	  > $(VIEWS_LOGS)/liberty_reference_$*.log 2>&1 || { tail -20 $(VIEWS_LOGS)/liberty_reference_$*.log; exit 1; }
	mv $@.part $@

views-check-gds:
	mkdir -p $(VIEWS_CHECK_LOGS)
	$(call views_timed,check gds) $(VIEWS_PYTHON) $(VIEWS_SCRIPTS)/check_gds.py $(VIEWS_CHECK_GDS)

# ---------------------------------------------------------------- damaged views
# Each check must reject a copy of its view with one fault, and name it.
VIEWS_CASE = $(MAKE) --no-print-directory VIEWS_CHECK_LOGS=$(VIEWS_CASES) VIEWS_CHECK_WORK=$(VIEWS_CASES)

views-check-cases:
	mkdir -p $(VIEWS_CASES)
	sed -f tests/cases/views_lef_drop_pin.sed $(VIEWS_LEF) > $(VIEWS_CASES)/drop_pin.lef
	! $(VIEWS_CASE) views-check-lef VIEWS_CHECK_LEF=$(VIEWS_CASES)/drop_pin.lef
	grep -q "^check lef: FAIL: port hsel of the netlist has no pin" $(VIEWS_CASES)/check_lef.log
	$(VIEWS_PYTHON) tests/cases/views_spef_drop_net.py $(call views_spef,ss_100C_1v60) $(VIEWS_CASES)/drop_net.spef \
	  > $(VIEWS_CASES)/drop_net.txt
	! $(VIEWS_CASE) views-check-sta-func VIEWS_CHECK_SPEF=$(VIEWS_CASES)/drop_net.spef
	grep -q "^check sta: FAIL: 1 loaded drivers unannotated" $(VIEWS_CASES)/check_sta_func.log
	sed -f tests/cases/views_sdc_variable.sed $(call views_sdc,shift) > $(VIEWS_CASES)/variable.sdc
	! $(VIEWS_CASE) views-check-sta-shift VIEWS_CHECK_SDC=$(VIEWS_CASES)/variable.sdc
	grep -q "^check sta: FAIL: .* runs set" $(VIEWS_CASES)/check_sta_shift.log
	grep -q "^check sta: FAIL: unconstrained endpoint sw_in_ready" $(VIEWS_CASES)/check_sta_shift.log
	$(VIEWS_PYTHON) tests/cases/views_liberty_shift_arc.py $(call views_liberty,ss_100C_1v60) \
	  $(VIEWS_CASES)/shift_arc.lib > $(VIEWS_CASES)/shift_arc.txt
	! $(VIEWS_CASE) views-check-liberty-ss_100C_1v60 VIEWS_CHECK_LIBERTY=$(VIEWS_CASES)/shift_arc.lib
	grep -q "^check liberty: FAIL: setup sw_in_valid slack" $(VIEWS_CASES)/check_liberty_ss_100C_1v60.log
	$(VIEWS_PYTHON) tests/cases/views_gds_empty_sram.py $(VIEWS_GDS) $(VIEWS_CASES)/empty_sram.gds
	! $(VIEWS_CASE) views-check-gds VIEWS_CHECK_GDS=$(VIEWS_CASES)/empty_sram.gds > $(VIEWS_CASES)/check_gds.log 2>&1
	grep -q "^check gds: FAIL: sky130_sram_1kbyte_1rw1r_8x1024_8 has no layout" $(VIEWS_CASES)/check_gds.log
	@echo "views-check-cases: every damaged view rejected"
