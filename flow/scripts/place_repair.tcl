# ============================================================================
# place_repair.tcl
# Setup repair after repair_design at placement
# ============================================================================

# The stock repair before this step has no wire length bound.
estimate_parasitics -placement
repair_design -max_wire_length 1000 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

estimate_parasitics -placement
repair_timing_helper -setup

global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
