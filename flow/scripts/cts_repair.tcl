# ============================================================================
# cts_repair.tcl
# Padding, constraints on the built tree, timing repair
# ============================================================================

source [file join [file dirname [info script]] cell_padding.tcl]

# ---------------------------------------------------------------- padding
# The padding reads latencies under the placement SDC. The flow SDC can be
# read only once with the tree, because an input delay with a reference pin
# can't be replaced.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] cts_balance.tcl]
detailed_placement

# ---------------------------------------------------------------- constraints
# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(ZGW_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
# The enable flops moved beside their gates at the south edge, so their D
# nets now cross half the die; repair_design buffers them first.
repair_design_helper
detailed_placement
estimate_parasitics -placement
repair_timing_helper

# The trunk cells were FIRM only for the tree builder. The legaliser now
# gives them the placement padding that check_placement expects.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^u_clock_control\.|_root$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
