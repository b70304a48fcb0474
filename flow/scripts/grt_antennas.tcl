# ============================================================================
# grt_antennas.tcl
# Antenna repair on the global route, then the placement and antenna checks
# ============================================================================

foreach blockage $::edge_blockages { odb::dbBlockage_destroy $blockage }

# Run R13 repaired antennas only after the detailed route: 1,480 nets were
# over the ratio, the 3,908 diodes moved cells under finished wiring, and
# the detailed route that followed did not converge (902 violations after
# 13 passes). Here the global route is repaired instead, with jumpers
# first and diodes where a jumper is not enough, aimed 30% under the
# limit. In run R14 this found 3,114 violations, inserted jumpers and
# 9,217 diodes in five rounds and left 7 nets over the ratio on the global
# route; after the detailed route (0 violations, 2,122 s) 370 nets were
# over it, against 1,480 in R13. The run-time SRAM LEFs
# carry antenna gate areas (flow/flow.mk), so nets into the SRAMs count.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion

check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
