# ============================================================================
# grt_antennas.tcl
# Antenna repair on the global routes
# ============================================================================

# A margin of 30% leaves room for the detailed routes, which come out
# longer than the guides. One round only: in run R11 the incremental route
# of the second round stopped with GRT-0232 after 3,974 diodes, for a
# cause not yet found. The rounds after detailed routing take the rest.
repair_antennas -iterations 1 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
