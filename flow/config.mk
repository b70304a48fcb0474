# ============================================================================
# config.mk
# ORFS design settings for sukhona_zgw
# ============================================================================

PROJECT_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ZGW_SCRIPTS := $(PROJECT_DIR)/flow/scripts

# ---------------------------------------------------------------- design
export PLATFORM        = sky130hd
export DESIGN_NAME     = sukhona_zgw
export DESIGN_NICKNAME = sukhona_zgw

# The RTL's own default, so that the netlist matches the RTL the bench runs
ifeq ($(origin FIFO_DEPTH),undefined)
FIFO_DEPTH := $(shell sed -n 's/^ *parameter int FIFO_DEPTH *= *\([0-9]*\).*/\1/p' $(PROJECT_DIR)/rtl/sukhona_zgw.sv)
endif
ZGW_RTL    ?= $(PROJECT_DIR)/rtl/zgw_pkg.sv \
              $(filter-out %/zgw_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))

export VERILOG_FILES      = $(ZGW_RTL)
export VERILOG_TOP_PARAMS = FIFO_DEPTH $(FIFO_DEPTH)
export SYNTH_HDL_FRONTEND = slang

# ---------------------------------------------------------------- constraints
export CONSTRAINTS_DIR = $(PROJECT_DIR)/flow/constraints
export SDC_FILE        = $(CONSTRAINTS_DIR)/sukhona_zgw_flow.sdc

# ---------------------------------------------------------------- libraries
# Run-time copies of the SRAM views: the LEF gains antenna gate areas and
# the Liberty loses the 0.04 ns pin slew limit (see flow/flow.mk).
SRAM_KIT   = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS = $(PROJECT_DIR)/build/flow/views
SRAMS      = sky130_sram_2kbyte_1rw1r_32x512_8 \
             sky130_sram_1kbyte_1rw1r_32x256_8 \
             sky130_sram_1kbyte_1rw1r_8x1024_8

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/$(m)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS  = $(foreach m,$(SRAMS),$(SRAM_KIT)/gds/$(m).gds)

# The SRAMs have a typical view only, so both corners carry it.
SC_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(SC_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
# The repair on the routed database (eco.tcl) reads the typical corner too.
export TYP_LIB_FILES  = $(SC_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)

# Enable flops would become sedfxtp at scan, which costs 0.2 ns more than a
# mux in front of sdfxtp.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# ---------------------------------------------------------------- synthesis
export SYNTH_SCRIPT       = $(ZGW_SCRIPTS)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_AREA           = 1
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export CLOCK_GATE_CELL    = sky130_fd_sc_hd__sdlclkp_4
# No leaf gates. With a gate for every enable of 8 flops or more (run R4),
# each leaf gate and its own tree came below a region's tree, put sinks up
# to 5.1 ns late against the 3.62 ns nominal ceiling of the insertion
# window, and their trees crossed the banks in global routing (run R5).
export CLOCK_GATE_MIN     = 0

# ---------------------------------------------------------------- floorplan
export PRE_FLOORPLAN_TCL  = $(ZGW_SCRIPTS)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(ZGW_SCRIPTS)/post_floorplan.tcl
export IO_CONSTRAINTS     = $(ZGW_SCRIPTS)/pins.tcl
export TAPCELL_TCL        = $(ZGW_SCRIPTS)/tapcell.tcl
export PDN_TCL            = $(ZGW_SCRIPTS)/pdn.tcl

# Placement repair grew the scan-swapped cell area by 15% in run R2.
export CORE_UTILIZATION_TARGET = 46
export CORE_ASPECT             = 1.5
export CELL_GROWTH             = 1.15
export IO_PLACER_H             = met3
export IO_PLACER_V             = met2
export MIN_ROUTING_LAYER       = met1
export MIN_CLK_ROUTING_LAYER   = met3
export MAX_ROUTING_LAYER       = met4

# ---------------------------------------------------------------- placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ZGW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(ZGW_SCRIPTS)/supplies.tcl
export PRE_RESIZE_TCL                = $(ZGW_SCRIPTS)/sram_capture.tcl
export POST_RESIZE_TCL               = $(ZGW_SCRIPTS)/place_repair.tcl
export PRE_DETAIL_PLACE_TCL          = $(ZGW_SCRIPTS)/cell_padding.tcl

# Run R11 placed the cells at 0.50 in clumps that left 1,138 of about 1,800
# 50 um bins free of logic (R12 clock tree: 40-59% in nearly every bin with
# logic). Its global route put 2.48 m of wire on met1 at 31% of the layer's
# whole capacity, which in the clumps is most of it, and the detailed router
# left 118,450 violations after two passes, 83,785 of them met1 shorts.
# A lower density and one site of padding on each side of every cell spread
# the logic over the free area and keep room for pin access on met1.
export PLACE_DENSITY          ?= 0.36
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT ?= 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT ?= 1
# Placement estimates use the wire values fitted to R15's extraction
# (flow/scripts/wire_rc.tcl). Repair keeps 20% of the slew and
# capacitance limits in hand and buffers nets longer than 1,000 um
# (place_repair.tcl): R15 showed 415 slow pins, 29 over-loaded pins and
# 349 antenna nets on long wires that the placement repair had passed.
export LAYER_PARASITICS_FILE = $(ZGW_SCRIPTS)/wire_rc.tcl
export CAP_MARGIN            = 20
export SLEW_MARGIN           = 20
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN      = 1
export SCAN_CHAINS_CORE       = 8

# ---------------------------------------------------------------- later stages
export PRE_CTS_TCL          = $(ZGW_SCRIPTS)/cell_padding.tcl
export PRE_GLOBAL_ROUTE_TCL = $(ZGW_SCRIPTS)/cell_padding.tcl
export HOLD_SLACK_MARGIN    = 0.03
