# ============================================================================
# group_latency.tcl
# Nominal core_clk latency at the slow corner of every stem-tree group
# ============================================================================
#
# Run as the clock report runs (ORFS 'run' with flow/pnr_config.mk), with
# PROBE_ODB (database), PROBE_SPEF (its slow-corner extraction; placement
# estimates when empty) and PROBE_OUT (text file). One line a group root:
# root, location in um, sinks, mean, earliest and latest nominal latency
# in ns (midpoint of early and late, as cts_stem_balance.tcl computes it),
# and the stem cells and delay cells on its path from the regional gate.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. .. flow scripts clock_sinks.tcl]
foreach var {PROBE_ODB PROBE_OUT} {
  if {![info exists ::env($var)]} { error "group_latency: $var is not set" }
}
read_db $::env(PROBE_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/sukhona_zgw_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(PROBE_SPEF)] && $::env(PROBE_SPEF) ne ""} {
  read_spef -corner slow $::env(PROBE_SPEF)
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PROBE_OUT) w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clk_(always_on|ingress|context|verify|egress|host)_root_\d+$} $name]} continue
  set values {}
  foreach sink [clock_sinks [[$inst findITerm X] getNet]] {
    set found [sink_latency [lindex $sink 0] core_clk]
    if {![dict exists $found slow]} { error "group_latency: no latency at [lindex $sink 0]" }
    lassign [dict get $found slow] early late
    lappend values [expr {($early + $late) / 2 * 1e9}]
  }
  # Path up to the regional gate: stem cells and delay cells
  set stems 0
  set pads 0
  set node $inst
  while 1 {
    set driver ""
    foreach iterm [[[$node findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [regexp {__s?dlclkp_} [[$driver getMaster] getName]]} break
    if {[string match clk_stem_pad_* [$driver getName]]} { incr pads } else { incr stems }
    set node $driver
  }
  lassign [$inst getLocation] x y
  puts $out [format "%s %.0f %.0f %d %.3f %.3f %.3f %d %d" $name [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $stems $pads]
  incr count
}
close $out
puts "group_latency: $count groups written to $::env(PROBE_OUT)"
