# ============================================================================
# pnr_config.mk
# ORFS settings from clock tree to routing
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export ZGW_FLOW_SDC = $(CONSTRAINTS_DIR)/sukhona_zgw_flow.sdc

# ---------------------------------------------------------------- clock tree
# The stems, the group roots and the tree arguments come from the tree
# script, which sets CTS_ARGS itself. Repair runs in cts_repair.tcl once
# the SDC has been read against the built tree.
export PRE_CTS_TCL            = $(ZGW_SCRIPTS)/cts_stem.tcl
export POST_CTS_TCL           = $(ZGW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

export ZGW_CLOCK_TARGET_NS    = 3.49

# Largest branch group under one root buffer (cts_trunk.tcl)
export ZGW_CLOCK_GROUP_SINKS   ?= 1500
export ZGW_CLOCK_GROUP_SPAN_UM ?= 1500

# Leaf clusters of the tree builder: sinks and diameter under one leaf buffer.
# R15's leaves of 30 sinks within 150 um gave 2,715 clock pins 160 to
# 200 ps of slew at tt (limit 150). On R15's placement, leaves of 20 within
# 100 um cut the register clock pins over 150 ps on placement estimates
# from 2,435 to 76 (trial cts8, runs/r17_full_pass.rst).
export ZGW_CLOCK_LEAF_SINKS       ?= 20
export ZGW_CLOCK_LEAF_DIAMETER_UM ?= 100

# Stem trees (cts_stem.tcl, runs/r18_stem_tree.rst): groups of at most 60
# sinks within 150 um under a buf_16 root, inv_16 stems at most 0.15 pF a
# net, and the stem tree's own balance in the repair step. On R17's
# placement (pass R18, the settings of trial t8) the core_clk sinks read
# 3.383 to 3.569 ns nominal at ss on placement estimates after the repair,
# and no register clock pin over 150 ps at tt. cts_trunk.tcl with the
# group and leaf settings above builds the earlier tree (runs R9 to R17).
export ZGW_CLOCK_BALANCE_TCL  = cts_stem_balance.tcl
export ZGW_STEM_GROUP_SINKS  ?= 60
export ZGW_STEM_GROUP_UM     ?= 150
export ZGW_STEM_GAP_UM       ?= 100
export ZGW_STEM_NET_PF       ?= 0.15
export ZGW_STEM_MERGE_UM     ?= 150
export ZGW_STEM_CELL         ?= inv_16
export ZGW_STEM_BRANCH_CELL  ?= inv_16
export ZGW_STEM_DIRECT_SINKS ?= 24
export ZGW_STEM_LEAF_SINKS   ?= 16
export ZGW_STEM_LEAF_UM      ?= 80
export ZGW_STEM_LEAF_CELLS   ?= clkbuf_16

# ---------------------------------------------------------------- global route
export PRE_GLOBAL_ROUTE_TCL  = $(ZGW_SCRIPTS)/grt_layers.tcl

# Run R11 stopped with an overflow of 211. Of the 93 GCells in its report,
# 87 lie in the GCell row that an SRAM's top edge crosses, which has no
# vertical capacity in the global router's model although the tracks above
# the edge are free. The route therefore goes on, and the detailed router
# settles the cells' pins in that row.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
                               -allow_congestion
export POST_GLOBAL_ROUTE_TCL = $(ZGW_SCRIPTS)/grt_antennas.tcl
export SKIP_ANTENNA_REPAIR   = 1

# ---------------------------------------------------------------- reports
# The stock metrics reports took minutes a stage here; the clock report and
# the repair's own slack lines stand in for them.
export SKIP_REPORT_METRICS = 1

# ---------------------------------------------------------------- detailed route
# Run R13: the detailed router left 116,653, 78,010 and 70,264 violations
# after its first three passes and 14,270 after the fourth, and reached 0
# after the fifteenth (runs/r13_spread_placement.rst), so it runs to the
# end. The antenna repair after it found 1,480 violations and inserted
# 3,908 diodes; the detailed route that followed restarted at 101,043
# violations and stood at 1,048 after eleven passes and 902 after
# thirteen, when it was stopped. The repair after the detailed route is
# therefore off, and the antenna violations stand open in signoff/pending.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
