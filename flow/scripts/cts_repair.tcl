# ============================================================================
# cts_repair.tcl
# Padding, constraints on the built tree, timing repair
# ============================================================================

source [file join [file dirname [info script]] cell_padding.tcl]

# The balance step that goes with the tree script (ZGW_CLOCK_BALANCE_TCL)
set balance_tcl [file join [file dirname [info script]] \
  [expr {[info exists ::env(ZGW_CLOCK_BALANCE_TCL)] ? $::env(ZGW_CLOCK_BALANCE_TCL) : "cts_balance.tcl"}]]

# ---------------------------------------------------------------- padding
# The padding reads latencies under the placement SDC. The flow SDC can be
# read only once with the tree, because an input delay with a reference pin
# can't be replaced.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $balance_tcl
detailed_placement

# ---------------------------------------------------------------- constraints
# Port budgets now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(ZGW_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
repair_design_helper
detailed_placement
estimate_parasitics -placement
repair_timing_helper

# repair_timing strung up to 26 rebuffer cells in a row on side paths of
# the slot table, 6 ns of delay that it then could not repair (run R9).
# Such chains are taken out and the repair is run again.
proc rebuffer_chains {} {
  set block [ord::get_db_block]
  set chained {}
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set net [[$inst findITerm A] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        lappend chained [$inst getName] [[$iterm getInst] getName]
      }
    }
  }
  return [lsort -unique $chained]
}
set chained [rebuffer_chains]
puts "cts_repair: [llength $chained] rebuffer cells in chains"
if {[llength $chained]} {
  remove_buffers {*}$chained
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper
}

# ---------------------------------------------------------------- padding again
# Repair resized flops and legalisation moved cells, which shifted sinks
# by up to 0.1 ns. The padding runs once more on the repaired tree, and a
# last repair follows.
source $balance_tcl
detailed_placement
estimate_parasitics -placement
repair_timing_helper

# The trunk cells were FIRM only for the tree builder. The legaliser now
# gives them the placement padding that check_placement expects.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [regexp {^u_clock_control\.|_root(_\d+)?$} [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
