# ============================================================================
# eco_fill.tcl
# Filler cells and supply connections after the routed repair
# ============================================================================
#
# Input:  5_4_7_eco_antenna_5.odb (eco_route.tcl, last antenna round)
# Output: 5_4_eco.odb, the routed design; report eco_fill.txt
#
# eco.tcl took the filler cells out before it repaired. They go back here,
# every supply pin of the cells that the repair added is tied by
# global_connect, and the placement and the antenna ratio are checked once
# more; nets over the ratio are reported in eco_antennas.log, and sign-off's
# antenna check judges them.

source $::env(SCRIPTS_DIR)/load.tcl

source_env_var_if_exists PLATFORM_TCL
log_cmd read_db $::env(RESULTS_DIR)/5_4_7_eco_antenna_5.odb
set block [ord::get_db_block]
set rpt [open $::env(REPORTS_DIR)/eco_fill.txt w]

log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts $rpt "nets over the antenna ratio: $antenna_nets"
puts $rpt "instances at the end [llength [$block getInsts]]"
close $rpt
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
