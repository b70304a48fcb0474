# ============================================================================
# pnr_timing.tcl
# Setup and hold slack of one mode on the built tree
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode   $::env(PNR_MODE)
set report $::env(PNR_TIMING_FILE)

read_db $::env(PNR_TIMING_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/sukhona_zgw_$mode.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set out [open $report w]
puts $out "mode $mode, [file tail $::env(PNR_TIMING_ODB)], placement parasitics"
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    set slack [sta::worst_slack -corner $corner -$side]
    set tns   [sta::total_negative_slack -corner $corner -$side]
    puts $out [format "%-5s %-5s worst %8.3f ns  total %9.3f ns" $corner \
      [expr {$side eq "max" ? "setup" : "hold"}] $slack $tns]
  }
}
close $out

# Worst endpoints of each corner
foreach corner $::env(CORNERS) {
  report_checks -path_delay max -corner $corner -group_path_count 10 -format end >> $report
  report_checks -path_delay min -corner $corner -group_path_count 10 -format end >> $report
}
report_checks -path_delay max -corner slow -format full_clock_expanded -digits 3 >> $report
