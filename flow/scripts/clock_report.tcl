# ============================================================================
# clock_report.tcl
# Insertion delay and skew by clock and region
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] clock_sinks.tcl]

set odb         $::env(CLOCK_REPORT_ODB)
set report_file $::env(CLOCK_REPORT_FILE)

read_db $odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/sukhona_zgw_func.sdc
set_propagated_clock [all_clocks]

# The routed design's extracted SPEF when given, else placement estimates.
# CLOCK_REPORT_SPEF_<CORNER> gives a corner its own extraction (max RC at
# slow, min RC at fast, as sign-off reads them); one file for every corner
# reads the slow corner's latencies 0.1 to 0.3 ns early on R15.
set spef [expr {[info exists ::env(CLOCK_REPORT_SPEF)] ? $::env(CLOCK_REPORT_SPEF) : ""}]
set spef_files {}
foreach corner $::env(CORNERS) {
  set name CLOCK_REPORT_SPEF_[string toupper $corner]
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    dict set spef_files $corner $::env($name)
  } elseif {$spef ne ""} {
    dict set spef_files $corner $spef
  }
}
if {[dict size $spef_files] > 0} {
  if {[dict size $spef_files] != [llength $::env(CORNERS)]} {
    error "clock report: SPEF given for [dict keys $spef_files] only, corners $::env(CORNERS)"
  }
  dict for {corner file} $spef_files {
    if {![file exists $file]} { error "clock report: no SPEF $file" }
    read_spef -corner $corner $file
  }
  set parasitics "extracted parasitics ([join [lmap {corner file} $spef_files {format %s:%s $corner [file tail $file]}] {, }])"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
sta::worst_slack_cmd max

# ---------------------------------------------------------------- targets
# Window and skew of core_clk and the ceiling of the other two, in ns.
# The window is judged at the slow corner with the SDC's derates: early
# latency against the floor, late latency against the ceiling.
set window_corner   slow
set core_floor      3.2
set core_ceiling    3.8
set skew_limit      0.6
set other_ceiling   3.0
set gated_share_min 85.0
set regions         {ingress context verify egress host always_on}

set block   [ord::get_db_block]
set out     [open $report_file w]
set passed  0
set failed  0
set corners $::env(CORNERS)

proc verdict {ok text} {
  global out passed failed
  if {$ok} { incr passed; set word PASS } else { incr failed; set word FAIL }
  puts $out [format "%-5s %s" $word $text]
}

proc ns {seconds} { return [expr {$seconds * 1e9}] }

puts $out "Clock report of sukhona_zgw"
puts $out "database    [file tail $odb]"
puts $out "constraints sukhona_zgw_func.sdc, propagated clocks, $parasitics"
puts $out "nominal     midpoint of early and late latency (5% derates on cells and nets)"
puts $out "skew        latest late latency less earliest early latency, over all sinks of the set"
puts $out ""

# ---------------------------------------------------------------- latencies
# latency(clock,corner,region) holds {pin nominal early late} per sink
foreach clock {core_clk can_clk hclk} {
  set net [[$block findBTerm $clock] getNet]
  set sinks($clock) [clock_sinks $net]
  set missing 0
  foreach sink $sinks($clock) {
    lassign $sink pin region
    set found [sink_latency $pin $clock]
    foreach name $corners {
      if {![dict exists $found $name] || "" in [dict get $found $name]} {
        incr missing
        puts $out "no latency at $name: $pin"
        continue
      }
      lassign [dict get $found $name] early late
      lappend latency($clock,$name,$region) \
        [list $pin [ns [expr {($early + $late) / 2}]] [ns $early] [ns $late]]
      lappend latency($clock,$name,all) \
        [list $pin [ns [expr {($early + $late) / 2}]] [ns $early] [ns $late]]
    }
  }
  verdict [expr {$missing == 0 && [llength $sinks($clock)] > 0}] \
    "$clock: [llength $sinks($clock)] sinks, $missing latencies missing"
}

# ---------------------------------------------------------------- tables
proc summary {rows} {
  set nominal [lmap row $rows {lindex $row 1}]
  set early   [lmap row $rows {lindex $row 2}]
  set late    [lmap row $rows {lindex $row 3}]
  set min     [tcl::mathfunc::min {*}$nominal]
  set max     [tcl::mathfunc::max {*}$nominal]
  set mean    [expr {[tcl::mathop::+ {*}$nominal] / [llength $nominal]}]
  set early_min [tcl::mathfunc::min {*}$early]
  set late_max  [tcl::mathfunc::max {*}$late]
  return [list $min $max $mean [expr {$max - $min}] $early_min $late_max [expr {$late_max - $early_min}]]
}

set header [format "%-10s %6s %8s %8s %8s %8s %9s %9s %8s" \
  region sinks "nom min" "nom max" "nom mean" spread "early min" "late max" skew]
foreach clock {core_clk can_clk hclk} {
  set clock_regions [expr {$clock eq "core_clk" ? [concat $regions all] : {all}}]
  foreach name $corners {
    puts $out ""
    puts $out "$clock at corner $name (ns)"
    puts $out $header
    foreach region $clock_regions {
      if {![info exists latency($clock,$name,$region)]} {
        verdict 0 "$clock $name $region: no sink with a latency"
        continue
      }
      set rows $latency($clock,$name,$region)
      lassign [summary $rows] min max mean spread early_min late_max skew
      puts $out [format "%-10s %6d %8.3f %8.3f %8.3f %8.3f %9.3f %9.3f %8.3f" \
        $region [llength $rows] $min $max $mean $spread $early_min $late_max $skew]
      set figure($clock,$name,$region) [list $early_min $late_max $skew]
    }
  }
}

# ---------------------------------------------------------------- checks
puts $out ""
foreach region [concat $regions all] {
  if {![info exists figure(core_clk,$window_corner,$region)]} {
    verdict 0 "core_clk window $region: not computed"
    continue
  }
  lassign $figure(core_clk,$window_corner,$region) early_min late_max
  verdict [expr {$early_min >= $core_floor}] \
    [format "core_clk %-9s early %.3f >= %.1f at %s" $region $early_min $core_floor $window_corner]
  verdict [expr {$late_max <= $core_ceiling}] \
    [format "core_clk %-9s late  %.3f <= %.1f at %s" $region $late_max $core_ceiling $window_corner]
}

foreach name $corners {
  if {![info exists figure(core_clk,$name,all)]} {
    verdict 0 "core_clk skew at $name: not computed"
    continue
  }
  set skew [lindex $figure(core_clk,$name,all) 2]
  verdict [expr {$skew <= $skew_limit}] [format "core_clk skew %.3f <= %.1f at %s" $skew $skew_limit $name]
}

foreach clock {can_clk hclk} {
  foreach name $corners {
    if {![info exists figure($clock,$name,all)]} {
      verdict 0 "$clock insertion at $name: not computed"
      continue
    }
    set late_max [lindex $figure($clock,$name,all) 1]
    verdict [expr {$late_max <= $other_ceiling}] \
      [format "%-8s late %.3f <= %.1f at %s" $clock $late_max $other_ceiling $name]
  }
}

# ---------------------------------------------------------------- gating share
# Flops only: SRAM clock pins are sinks of a region but no flops.
set flops 0
set gated 0
foreach sink $sinks(core_clk) {
  lassign $sink pin region
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {[[$inst getMaster] isBlock]} continue
  incr flops
  if {$region ne "always_on"} { incr gated }
}
puts $out ""
puts $out "core_clk flops by region"
foreach region $regions {
  set count 0
  foreach sink $sinks(core_clk) {
    lassign $sink pin sink_region
    if {$sink_region eq $region && ![string match *u_sram/clk* $pin]} { incr count }
  }
  puts $out [format "  %-10s %6d" $region $count]
}
if {$flops == 0} {
  verdict 0 "gating share: no core_clk flop found"
} else {
  set share [expr {100.0 * $gated / $flops}]
  verdict [expr {$share >= $gated_share_min}] \
    [format "core_clk flops behind a regional gate %d of %d, %.1f%% >= %.0f%%" $gated $flops $share $gated_share_min]
}

puts $out ""
puts $out "clock report: $passed passed, $failed failed"
close $out
puts "clock report: $passed passed, $failed failed ($report_file)"
if {$failed > 0} {
  exit 1
}
