# ============================================================================
# routed_timing.tcl
# Setup, hold, slew and capacitance of a routed database on its extraction
# ============================================================================
#
# Run as group_latency.tcl runs, with PROBE_ODB, PROBE_SPEF_DIR (a folder
# with 5_4_eco_before_slow.spef, _typ and _fast from eco_extract.tcl, which
# extracts as sign-off does) and PROBE_OUT. The func mode's SDC, propagated
# clocks, all three corners loaded. Per corner: worst setup and hold slack,
# total negative setup slack; the number of setup and hold endpoints that
# miss at any corner; then slew and capacitance violations and the 20 worst setup
# endpoints at ss.

source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) {slow typ fast}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach var {PROBE_ODB PROBE_SPEF_DIR PROBE_OUT} {
  if {![info exists ::env($var)]} { error "routed_timing: $var is not set" }
}
read_db $::env(PROBE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow typ fast} {
  set spef $::env(PROBE_SPEF_DIR)/5_4_eco_before_$corner.spef
  if {![file exists $spef]} { error "routed_timing: no $spef" }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/sukhona_zgw_func.sdc
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set out [open $::env(PROBE_OUT) w]
puts $out "[file tail $::env(PROBE_ODB)], func mode, extraction of $::env(PROBE_SPEF_DIR)"
foreach corner {slow typ fast} {
  puts $out [format "%-5s setup worst %8.3f ns  total %9.3f ns   hold worst %8.3f ns" \
    $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min]]
}
puts $out [format "endpoints that miss at any corner: setup %d, hold %d" \
  [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
puts $out [format "slew violations %d, capacitance violations %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $out
report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $::env(PROBE_OUT)
puts "routed_timing: written to $::env(PROBE_OUT)"
