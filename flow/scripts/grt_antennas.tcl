# ============================================================================
# grt_antennas.tcl
# Antenna repair on the global routes
# ============================================================================

# A margin of 30% leaves room for the detailed routes, which come out
# longer than the guides.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
