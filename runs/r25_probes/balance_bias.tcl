# ============================================================================
# balance_bias.tcl
# The balance's own view of the latencies it leaves, against a fresh one
# ============================================================================
#
# Run as group_latency.tcl runs, with PROBE_ODB (a routed database), PROBE_SPEF
# (its slow-corner extraction) and PROBE_OUT. As eco.tcl does in a later
# pass: placement estimates (wire_rc.tcl), the extraction read over them,
# the flow SDC, then cts_stem_balance.tcl on the extracted latencies. The
# balance prints the latencies it leaves (its summary, in the log). Then
# the estimate and the extraction are read again, so that every net the
# balance made gets an estimate, and each group is measured once more.
# One line a group in PROBE_OUT: root, mean and latest nominal latency at
# ss in ns, as measured after the fresh estimate.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach var {PROBE_ODB PROBE_OUT PROBE_SPEF} {
  if {![info exists ::env($var)]} { error "balance_bias: $var is not set" }
}
read_db $::env(PROBE_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set zgw_dir [file join [file dirname [info script]] .. .. flow scripts]
source [file join $zgw_dir wire_rc.tcl]
set ::clock_tree_built 1
read_sdc $::env(ZGW_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_spef -corner slow $::env(PROBE_SPEF)
set stem_extracted 1
source [file join $zgw_dir cts_stem_balance.tcl]

estimate_parasitics -placement
read_spef -corner slow $::env(PROBE_SPEF)
sta::worst_slack_cmd max
set out [open $::env(PROBE_OUT) w]
foreach group $groups {
  lassign [group_latency $group] mean latest
  puts $out [format "%s %.3f %.3f" $group $mean $latest]
}
close $out
puts "balance_bias: [llength $groups] groups written to $::env(PROBE_OUT)"
