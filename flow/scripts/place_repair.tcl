# ============================================================================
# place_repair.tcl
# Setup repair after repair_design at placement
# ============================================================================

estimate_parasitics -placement
repair_timing_helper -setup

global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
