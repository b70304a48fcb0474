# ============================================================================
# flow.mk
# Physical flow targets through placement
# ============================================================================

FLOW_HOME  ?= /opt/orfs/flow
FLOW_WORK  ?= $(CURDIR)/build/flow
FLOW_CORES ?= 4
PYTHON_EXE ?= python3

FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/sukhona_zgw/base
FLOW_LOGS    = $(FLOW_WORK)/logs/sky130hd/sukhona_zgw/base
FLOW_CONFIG  = $(CURDIR)/flow/config.mk
FLOW_SCRIPTS = $(CURDIR)/flow/scripts

# ORFS steps run one after another: its do- targets name no order between
# them, so a parallel make would start a step before the one it reads.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
       WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_CORES)
OPENROAD = openroad -no_init -no_splash -threads $(FLOW_CORES) -exit

# ---------------------------------------------------------------- SRAM views
SRAM_KIT   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_VIEWS = $(CURDIR)/build/flow/views
SRAMS      = sky130_sram_2kbyte_1rw1r_32x512_8 \
             sky130_sram_1kbyte_1rw1r_32x256_8 \
             sky130_sram_1kbyte_1rw1r_8x1024_8
VIEW_FILES = $(foreach m,$(SRAMS),$(FLOW_VIEWS)/$(m).lef $(FLOW_VIEWS)/$(m)_TT_1p8V_25C.lib)

# The kit's LEFs carry no antenna area, so nets into the SRAMs could break
# the antenna rule in the GDS while check_antennas passes.
$(FLOW_VIEWS)/%.lef: $(SRAM_KIT)/lef/%.lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# The kit's 0.04 ns limit on every SRAM pin stops repair_design at the slow
# corner. The SDC's max transition holds these pins instead.
$(FLOW_VIEWS)/%.lib: $(SRAM_KIT)/lib/%.lib
	mkdir -p $(@D)
	sed '/^ *max_transition *: *0.04 *;/d' $< > $@

.PHONY: flow-views
flow-views: $(VIEW_FILES)

# ---------------------------------------------------------------- stages
# Each stage runs through scripts/stage.py, which keeps its result when the
# content of what it reads (the files below, the tools' versions and the
# command line) is that of its last run, whatever the files' dates. A fresh
# checkout at the same path beside a kept build folder therefore goes on
# from the first stage whose inputs changed. make's own date checks only
# decide when stage.py is asked.
ZGW_RTL   ?= rtl/zgw_pkg.sv $(filter-out rtl/zgw_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC   = $(wildcard flow/constraints/*.sdc)
STAGE       = $(PYTHON) scripts/stage.py
STAGE_TOOLS = --tool 'openroad -version' --tool 'yosys -V'
FLOW_KEYED  = flow/config.mk $(FLOW_SDC) $(VIEW_FILES)
# A flow setting given on make's command line or in the environment reaches
# ORFS without showing in the stage's command, so it enters the key as a note.
FLOW_SETTINGS   := FIFO_DEPTH $(shell sed -n 's/^export \([A-Z_0-9]*\).*/\1/p' flow/config.mk flow/pnr_config.mk) \
                   $(shell grep -oh 'env(ZGW_[A-Z_0-9]*)' flow/scripts/*.tcl | sed 's/env(\(.*\))/\1/')
STAGE_OVERRIDES  = $(strip $(foreach v,$(sort $(FLOW_SETTINGS)),$(if $(filter command line environment override,$(origin $(v))),$(v)=$($(v)))))
flow_stage  = $(STAGE) --out $@ --in $(filter-out $(FLOW_KEYED),$^) $(FLOW_KEYED) $(STAGE_TOOLS) \
              --note '$(STAGE_OVERRIDES)' --

$(FLOW_RESULTS)/1_2_yosys.v: $(ZGW_RTL) flow/scripts/synth.tcl $(FLOW_KEYED)
	$(flow_stage) $(ORFS) do-yosys-canonicalize do-yosys

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_KEYED)
	$(flow_stage) $(ORFS) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/scripts/floorplan.tcl \
		flow/scripts/post_floorplan.tcl flow/scripts/macros.tcl flow/scripts/scan_swap.tcl \
		flow/scripts/pins.tcl flow/scripts/tapcell.tcl flow/scripts/pdn.tcl $(FLOW_KEYED)
	$(flow_stage) $(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scripts/scan_stitch.tcl \
		flow/scripts/supplies.tcl flow/scripts/wire_rc.tcl $(FLOW_KEYED)
	$(flow_stage) $(ORFS) ZGW_STOCK_WIRE_RC=1 do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb flow/scripts/place_repair.tcl \
		flow/scripts/sram_capture.tcl flow/scripts/cell_padding.tcl flow/scripts/wire_rc.tcl $(FLOW_KEYED)
	$(flow_stage) $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

.PHONY: flow-synth flow-floorplan flow-global-place flow-place
flow-synth:        $(FLOW_RESULTS)/1_synth.odb
flow-floorplan:    $(FLOW_RESULTS)/2_floorplan.odb
flow-global-place: $(FLOW_RESULTS)/3_3_place_gp.odb
flow-place:        $(FLOW_RESULTS)/3_place.odb

# ---------------------------------------------------------------- checks
# Each check reads one database as it stands; FLOW_STAGE picks it
# (3_3_place_gp or 3_place). The checks never rebuild it.
FLOW_STAGE ?= 3_3_place_gp
FLOW_DB     = $(FLOW_RESULTS)/$(FLOW_STAGE).odb
FLOW_CHECK  = $(FLOW_WORK)/checks/$(FLOW_STAGE)
HAVE_DB     = test -f $(FLOW_DB) || { echo "no database $(FLOW_DB)"; exit 1; }

.PHONY: flow-reports flow-check flow-floorplan-check flow-check-cases floorplan-check flow-early flow-image
flow-reports:
	@$(HAVE_DB)
	rm -rf $(FLOW_CHECK)
	mkdir -p $(FLOW_CHECK)
	for mode in flow func shift; do \
	  FLOW_MODE=$$mode FLOW_ODB=$(FLOW_DB) FLOW_REPORT_DIR=$(FLOW_CHECK) \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/flow_reports.tcl RUN_LOG_NAME_STEM=reports_$$mode \
	    > $(FLOW_CHECK)/$$mode.log 2>&1 || { tail -20 $(FLOW_CHECK)/$$mode.log; exit 1; }; \
	done

flow-check: flow-reports
	$(PYTHON_EXE) scripts/check_flow_reports.py $(FLOW_CHECK)

flow-floorplan-check:
	@$(HAVE_DB)
	openroad -no_init -no_splash -exit -python scripts/check_floorplan.py --odb $(FLOW_DB) --config flow/config.mk

# Both checks must reject their bad inputs, and with a verdict, not a crash.
CASE_LEFS = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
            $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
            $(filter %.lef,$(VIEW_FILES))

flow-check-cases: $(VIEW_FILES)
	mkdir -p $(FLOW_WORK)/cases
	! $(PYTHON_EXE) scripts/check_flow_reports.py tests/cases/flow_reports_bad \
	  > $(FLOW_WORK)/cases/flow_reports_bad.log 2>&1
	grep -Eq "^flow reports: [0-9]+ passed, [1-9][0-9]* failed" $(FLOW_WORK)/cases/flow_reports_bad.log
	! openroad -no_init -no_splash -exit -python scripts/check_floorplan.py \
	  --def tests/cases/floorplan_bad/floorplan_bad.def $(addprefix --lef ,$(CASE_LEFS)) \
	  --config flow/config.mk > $(FLOW_WORK)/cases/floorplan_bad.log 2>&1
	grep -Eq "^floorplan check: [0-9]+ passed, [1-9][0-9]* failed" $(FLOW_WORK)/cases/floorplan_bad.log
	! grep -q Traceback $(FLOW_WORK)/cases/*.log

floorplan-check: flow-check-cases flow-floorplan-check

flow-early:
	@$(HAVE_DB)
	signoff run signoff/sukhona_zgw.toml --early $(FLOW_DB) --out $(FLOW_WORK)/early

flow-image:
	test -f $(FLOW_RESULTS)/3_place.odb
	FLOW_ODB=$(FLOW_RESULTS)/3_place.odb FLOW_IMAGE=$(CURDIR)/runs/placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) $(FLOW_SCRIPTS)/save_image.tcl > $(FLOW_WORK)/save_image.log 2>&1

# CI: the flow through global placement, then every check on that database
.PHONY: flow-ci
flow-ci:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flow-global-place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) FLOW_STAGE=3_3_place_gp \
	  flow-check flow-check-cases flow-floorplan-check flow-early
