# ============================================================================
# pnr.mk
# Clock tree, routing and clock report targets
# ============================================================================

PNR_WORK    ?= $(CURDIR)/build/pnr
PNR_CONFIG   = $(CURDIR)/flow/pnr_config.mk
PNR_RESULTS  = $(PNR_WORK)/results/sky130hd/sukhona_zgw/base
PNR_LOGS     = $(PNR_WORK)/logs/sky130hd/sukhona_zgw/base
PNR_REPORTS  = $(PNR_WORK)/reports
PNR_SCRIPTS  = $(CURDIR)/flow/scripts
PLACED_DB   ?= $(CURDIR)/build/flow/results/sky130hd/sukhona_zgw/base/3_place

# Detailed routing runs on 12 threads, global routing and the final steps
# on 8, every other step on 4.
PNR_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PNR_CONFIG) \
           WORK_HOME=$(PNR_WORK)
PNR_ORFS_4  = $(PNR_ORFS) NUM_CORES=4
PNR_ORFS_8  = $(PNR_ORFS) NUM_CORES=8
PNR_ORFS_12 = $(PNR_ORFS) NUM_CORES=12

# ---------------------------------------------------------------- placed input
# The placed database is copied, never written in place. The copy names no
# prerequisite, because a rule on the placed database would rebuild the
# flow up to placement; pnr-input takes a fresh copy.
$(PNR_RESULTS)/3_place.odb:
	test -f $(PLACED_DB).odb || { echo "no placed database $(PLACED_DB).odb"; exit 1; }
	mkdir -p $(@D)
	cp $(PLACED_DB).odb $(PLACED_DB).sdc $(@D)/

.PHONY: pnr-input
pnr-input:
	rm -f $(PNR_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(PNR_RESULTS)/3_place.odb

# ---------------------------------------------------------------- stages
# As in flow.mk, scripts/stage.py runs a stage only when the content of what
# it reads has changed since its result was written.
PNR_KEYED = flow/config.mk flow/pnr_config.mk $(FLOW_SDC) $(VIEW_FILES)
pnr_stage = $(STAGE) --out $@ --in $(filter-out $(PNR_KEYED),$^) $(PNR_KEYED) $(STAGE_TOOLS) \
            --note '$(STAGE_OVERRIDES)' --

$(PNR_RESULTS)/4_cts.odb: $(PNR_RESULTS)/3_place.odb flow/scripts/cts_stem.tcl \
		flow/scripts/cts_stem_balance.tcl flow/scripts/cts_repair.tcl flow/scripts/clock_sinks.tcl \
		flow/scripts/cell_padding.tcl flow/scripts/wire_rc.tcl $(PNR_KEYED)
	$(pnr_stage) $(PNR_ORFS_4) do-4_1_cts do-4_cts

$(PNR_RESULTS)/5_1_grt.odb: $(PNR_RESULTS)/4_cts.odb flow/scripts/grt_layers.tcl flow/scripts/grt_antennas.tcl \
		flow/scripts/cell_padding.tcl flow/scripts/wire_rc.tcl $(PNR_KEYED)
	$(pnr_stage) $(PNR_ORFS_8) do-5_1_grt

$(PNR_RESULTS)/5_3_fillcell.odb: $(PNR_RESULTS)/5_1_grt.odb $(PNR_KEYED)
	$(pnr_stage) $(PNR_ORFS_12) do-5_2_route do-5_3_fillcell

# Repair on the routed database with parasitics extracted in a process of
# its own (eco_extract.tcl) and antenna diodes on the updated global route
# (eco.tcl), then a detailed route of the nets that it touched
# (eco_route.tcl, round 0). Each step is a stage with its own database,
# so that a stop inside one loses that step only. A route that ends with
# violations fails its stage.
ECO_ROUND_SCRIPTS = flow/scripts/eco_route.tcl flow/scripts/eco_antennas.tcl
ECO_REPAIR_SCRIPTS = flow/scripts/eco_extract.tcl flow/scripts/eco.tcl flow/scripts/eco_chains.tcl \
                     flow/scripts/eco_antennas.tcl flow/scripts/cts_stem_balance.tcl \
                     flow/scripts/clock_sinks.tcl flow/scripts/cell_padding.tcl flow/scripts/wire_rc.tcl
eco_round = $(pnr_stage) env ZGW_ECO_ROUND=$(1) $(PNR_ORFS_12) run RUN_SCRIPT=$(PNR_SCRIPTS)/eco_route.tcl \
            RUN_LOG_NAME_STEM=5_4_eco_route_$(1)

$(PNR_RESULTS)/5_4_1_eco_repair.odb: $(PNR_RESULTS)/5_3_fillcell.odb $(ECO_REPAIR_SCRIPTS) $(PNR_KEYED)
	$(pnr_stage) bash -c '$(PNR_ORFS_4) run RUN_SCRIPT=$(PNR_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  && $(PNR_ORFS_12) run RUN_SCRIPT=$(PNR_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco'

$(PNR_RESULTS)/5_4_2_eco_route.odb: $(PNR_RESULTS)/5_4_1_eco_repair.odb $(ECO_ROUND_SCRIPTS) $(PNR_KEYED)
	$(call eco_round,0)

# The second pass of the routed repair runs the same scripts on the first
# pass's routed database, in a work folder of its own (eco2): the first
# pass's repair estimated +0.047 ns at ss, and sign-off's timing checks on
# its route read -0.484 ns on 158 endpoints (R24), so the second pass
# repairs what the new wires show. eco_pass.tcl renames the first pass's
# named cells and puts its database where eco.tcl reads one. This pass
# times the nets that it makes or changes on placement estimates
# (ZGW_ECO_ESTIMATE, eco.tcl), since the global route that it could read
# back from the routed guides stopped the resizer (RSZ-0074). Before the
# repair, inverter pairs come out of the stem paths of clock groups that
# are late on the extraction (eco_clock_pairs.tcl), since the balance in
# eco.tcl only adds delay. Then up to
# five antenna rounds, each with a detailed route, and the filler cells
# (eco_fill.tcl) follow in the same folder; its 5_4_eco.odb is the routed
# design.
ECO2_WORK    = $(PNR_WORK)/eco2
ECO2_RESULTS = $(ECO2_WORK)/results/sky130hd/sukhona_zgw/base
ECO2_ORFS    = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(ECO2_WORK)
eco2_round = $(pnr_stage) env ZGW_ECO_ROUND=$(1) $(ECO2_ORFS) NUM_CORES=12 run RUN_SCRIPT=$(PNR_SCRIPTS)/eco_route.tcl \
             RUN_LOG_NAME_STEM=5_4_eco_route_$(1)

$(ECO2_RESULTS)/5_4_1_eco_repair.odb: $(PNR_RESULTS)/5_4_2_eco_route.odb flow/scripts/eco_pass.tcl \
		flow/scripts/eco_clock_pairs.tcl $(ECO_REPAIR_SCRIPTS) $(PNR_KEYED)
	mkdir -p $(@D)
	$(pnr_stage) bash -c 'env ZGW_ECO_PASS_IN=$< ZGW_ECO_PASS_PREVIOUS=1 $(ECO2_ORFS) NUM_CORES=4 run \
	    RUN_SCRIPT=$(PNR_SCRIPTS)/eco_pass.tcl RUN_LOG_NAME_STEM=5_4_eco_pass \
	  && $(ECO2_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(PNR_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  && $(ECO2_ORFS) NUM_CORES=4 run RUN_SCRIPT=$(PNR_SCRIPTS)/eco_clock_pairs.tcl RUN_LOG_NAME_STEM=5_4_eco_clock_pairs \
	  && env ZGW_ECO_ESTIMATE=placement $(ECO2_ORFS) NUM_CORES=12 run RUN_SCRIPT=$(PNR_SCRIPTS)/eco.tcl \
	    RUN_LOG_NAME_STEM=5_4_eco'

$(ECO2_RESULTS)/5_4_2_eco_route.odb: $(ECO2_RESULTS)/5_4_1_eco_repair.odb $(ECO_ROUND_SCRIPTS) $(PNR_KEYED)
	$(call eco2_round,0)

$(ECO2_RESULTS)/5_4_3_eco_antenna_1.odb: $(ECO2_RESULTS)/5_4_2_eco_route.odb $(ECO_ROUND_SCRIPTS) $(PNR_KEYED)
	$(call eco2_round,1)

$(ECO2_RESULTS)/5_4_4_eco_antenna_2.odb: $(ECO2_RESULTS)/5_4_3_eco_antenna_1.odb $(ECO_ROUND_SCRIPTS) $(PNR_KEYED)
	$(call eco2_round,2)

$(ECO2_RESULTS)/5_4_5_eco_antenna_3.odb: $(ECO2_RESULTS)/5_4_4_eco_antenna_2.odb $(ECO_ROUND_SCRIPTS) $(PNR_KEYED)
	$(call eco2_round,3)

$(ECO2_RESULTS)/5_4_6_eco_antenna_4.odb: $(ECO2_RESULTS)/5_4_5_eco_antenna_3.odb $(ECO_ROUND_SCRIPTS) $(PNR_KEYED)
	$(call eco2_round,4)

$(ECO2_RESULTS)/5_4_7_eco_antenna_5.odb: $(ECO2_RESULTS)/5_4_6_eco_antenna_4.odb $(ECO_ROUND_SCRIPTS) $(PNR_KEYED)
	$(call eco2_round,5)

$(ECO2_RESULTS)/5_4_eco.odb: $(ECO2_RESULTS)/5_4_7_eco_antenna_5.odb flow/scripts/eco_fill.tcl $(PNR_KEYED)
	$(pnr_stage) $(ECO2_ORFS) NUM_CORES=8 run RUN_SCRIPT=$(PNR_SCRIPTS)/eco_fill.tcl RUN_LOG_NAME_STEM=5_4_eco_fill

$(PNR_RESULTS)/5_route.odb: $(ECO2_RESULTS)/5_4_eco.odb $(PNR_KEYED)
	$(pnr_stage) bash -c 'cp $< $@ && $(PNR_ORFS_12) do-5_route.sdc'

# Final report, netlist and DEF (6_final), then the GDS with the SRAMs'
# own layouts merged by KLayout.
$(PNR_RESULTS)/6_final.odb: $(PNR_RESULTS)/5_route.odb $(PNR_KEYED)
	$(pnr_stage) $(PNR_ORFS_8) do-finish

$(PNR_RESULTS)/6_final.gds: $(PNR_RESULTS)/6_final.odb $(PNR_KEYED)
	$(pnr_stage) $(PNR_ORFS_4) do-gds

.PHONY: pnr-cts pnr-grt pnr-drt pnr-eco pnr-route pnr-final pnr-gds
pnr-cts:   $(PNR_RESULTS)/4_cts.odb
pnr-grt:   $(PNR_RESULTS)/5_1_grt.odb
pnr-drt:   $(PNR_RESULTS)/5_3_fillcell.odb
pnr-eco:   $(ECO2_RESULTS)/5_4_eco.odb
pnr-route: $(PNR_RESULTS)/5_route.odb
pnr-final: $(PNR_RESULTS)/6_final.odb
pnr-gds:   $(PNR_RESULTS)/6_final.gds

# ---------------------------------------------------------------- reports
# The reports read one database as it stands; PNR_STAGE picks it.
PNR_STAGE ?= 4_cts
PNR_DB     = $(PNR_RESULTS)/$(PNR_STAGE).odb

# ---------------------------------------------------------------- timing
# Setup and hold of each sign-off mode at both corners, on the built tree
# with the mode's own SDC.
.PHONY: pnr-timing
pnr-timing:
	test -f $(PNR_DB) || { echo "no database $(PNR_DB)"; exit 1; }
	mkdir -p $(PNR_REPORTS)
	for mode in func shift; do \
	  PNR_MODE=$$mode PNR_TIMING_ODB=$(PNR_DB) PNR_TIMING_FILE=$(PNR_REPORTS)/timing_$(PNR_STAGE)_$$mode.txt \
	    $(PNR_ORFS_4) run RUN_SCRIPT=$(PNR_SCRIPTS)/pnr_timing.tcl RUN_LOG_NAME_STEM=timing_$$mode \
	    > $(PNR_REPORTS)/timing_$(PNR_STAGE)_$$mode.log 2>&1 || { tail -20 $(PNR_REPORTS)/timing_$(PNR_STAGE)_$$mode.log; exit 1; }; \
	done

# ---------------------------------------------------------------- clock report
# The report exits non-zero when a target is missed or a figure can't be
# computed.
CLOCK_REPORT = $(PNR_ORFS_4) run RUN_SCRIPT=$(PNR_SCRIPTS)/clock_report.tcl

.PHONY: clock-report clock-report-case
# The final database is read with the sign-off run's extraction of each
# corner (max RC at ss, min RC at ff), which make signoff writes before
# this report runs.
SIGNOFF_PARASITICS ?= $(CURDIR)/build/signoff/sukhona_zgw/parasitics
PNR_SPEF_SLOW = $(if $(filter 6_final,$(PNR_STAGE)),$(SIGNOFF_PARASITICS)/ss_100C_1v60.spef)
PNR_SPEF_FAST = $(if $(filter 6_final,$(PNR_STAGE)),$(SIGNOFF_PARASITICS)/ff_n40C_1v95.spef)

clock-report:
	test -f $(PNR_DB) || { echo "no database $(PNR_DB)"; exit 1; }
	mkdir -p $(PNR_REPORTS)
	CLOCK_REPORT_ODB=$(PNR_DB) CLOCK_REPORT_SPEF_SLOW=$(PNR_SPEF_SLOW) CLOCK_REPORT_SPEF_FAST=$(PNR_SPEF_FAST) \
	  CLOCK_REPORT_FILE=$(PNR_REPORTS)/clock_report_$(PNR_STAGE).txt \
	  $(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report

# The report must reject a tree with the padding of the host branch
# removed, and name the host branch's early latency as the cause.
clock-report-case:
	test -f $(PNR_RESULTS)/4_cts.odb || { echo "no database $(PNR_RESULTS)/4_cts.odb"; exit 1; }
	mkdir -p $(PNR_WORK)/cases
	CASE_ODB=$(PNR_RESULTS)/4_cts.odb CASE_OUT=$(PNR_WORK)/cases/unpadded.odb \
	  openroad -no_init -no_splash -threads 4 -exit tests/cases/clock_report_unpadded.tcl \
	  > $(PNR_WORK)/cases/unpadded.log 2>&1
	! env CLOCK_REPORT_ODB=$(PNR_WORK)/cases/unpadded.odb \
	  CLOCK_REPORT_FILE=$(PNR_WORK)/cases/clock_report_unpadded.txt \
	  $(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_unpadded > $(PNR_WORK)/cases/report.log 2>&1
	grep -q "^clock report: [0-9]* passed, [1-9][0-9]* failed" $(PNR_WORK)/cases/clock_report_unpadded.txt
	grep -q "^FAIL  core_clk host      early" $(PNR_WORK)/cases/clock_report_unpadded.txt

# ---------------------------------------------------------------- routed design
# Utilization, outline, macros, pins and chains of the routed design, held
# to the same targets as the placed one. flow-check-cases shows the script
# failing on a floorplan far under 46%.
.PHONY: routed-check
routed-check:
	test -f $(PNR_RESULTS)/6_final.odb || { echo "no database $(PNR_RESULTS)/6_final.odb"; exit 1; }
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --odb $(PNR_RESULTS)/6_final.odb --config flow/config.mk

# ---------------------------------------------------------------- picture
# The routed layout with every signal layer and without the supply nets
.PHONY: pnr-image
pnr-image:
	test -f $(PNR_RESULTS)/6_final.odb || { echo "no database $(PNR_RESULTS)/6_final.odb"; exit 1; }
	FLOW_ODB=$(PNR_RESULTS)/6_final.odb FLOW_IMAGE=$(CURDIR)/runs/routed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -exit $(PNR_SCRIPTS)/save_image.tcl > $(PNR_WORK)/save_image.log 2>&1
