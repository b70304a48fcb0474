# ============================================================================
# eco_clock_pairs.tcl
# Inverter pairs taken out of the stem paths of late core_clk groups
# ============================================================================
#
# Input:  5_3_fillcell.odb (eco_pass.tcl) and 5_4_eco_before_slow.spef
#         (eco_extract.tcl) in this work folder's results
# Output: 5_3_fillcell.odb, where eco.tcl reads it
#
# The balance (cts_stem_balance.tcl, run by eco.tcl) only adds delay, and
# its relief only takes out delay cells. A group root that is late below
# stem cells alone stays late: on R25's routed database (5_3_fillcell.odb,
# its extraction) clk_egress_root_124 read 3.716 ns nominal at ss against
# the ceiling of 3.62, below 19 stem cells and no delay cell, and its last
# two inverters (clk_egress_root_124_repeat_1 and _2) drive 23 um of wire
# each for 0.293 ns (runs/r25_relayout.rst, probe group_path.tcl). Two
# inverters in series pass the clock with its own sense, so such a pair
# can go: the loads of the second take the first one's input net.
#
# For each group whose latest sink is over the ceiling on the extraction,
# latest first, and that has no delay cell on its path from the regional
# gate (the relief in eco.tcl takes those out first), one pair on that
# path is taken out where
#   - both cells are inverters of the stem tree (no delay cell, no gate),
#   - the first drives the second alone (antenna diodes aside),
#   - the net that then joins the first one's driver to the second one's
#     loads spans at most pair_span_um (half perimeter of its pins),
#   - no group below comes out earlier than the target by more than
#     pair_reach_ns, counting the pair's delay as saved (the balance in
#     eco.tcl then pads those that come out early).
# Of such pairs the one with the fewest groups below is taken, then the
# one that saves most. A group is taken again, up to pair_rounds times,
# while the bookkeeping leaves it over the ceiling. Later pairs are timed
# on the extraction as well, where the joined nets lack the wire to their
# new pins; the balance in eco.tcl measures again.
#
# Antenna diodes on the pair's inner net go with it; those on the second
# one's output net stay with its loads. The joined net loses its wire, and
# the incremental global route around the edits lays its guide, so that
# eco_route.tcl routes it again.

source $::env(SCRIPTS_DIR)/load.tcl
set zgw_dir [file dirname [info script]]
source [file join $zgw_dir clock_sinks.tcl]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set pair_db   $::env(RESULTS_DIR)/5_3_fillcell.odb
set pair_spef $::env(RESULTS_DIR)/5_4_eco_before_slow.spef
log_cmd read_db $pair_db
source $::env(PLATFORM_DIR)/setRC.tcl
if {![file exists $pair_spef]} { error "eco_clock_pairs: no extraction $pair_spef (eco_extract.tcl)" }
log_cmd read_spef -corner slow $pair_spef

global pair_target pair_ceiling pair_span_um pair_reach_ns pair_rounds
set pair_target   $::env(ZGW_CLOCK_TARGET_NS)
set pair_ceiling  3.62
set pair_span_um  450
set pair_reach_ns 0.25
set pair_rounds   2

set ::clock_tree_built 1
read_sdc $::env(ZGW_FLOW_SDC)
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set pair_block [ord::get_db_block]
set pair_dbu   [$pair_block getDbUnitsPerMicron]
set pair_group_pattern {^clk_(always_on|ingress|context|verify|egress|host)_root_\d+$}
set pair_stem_pattern  {^clk_(always_on|ingress|context|verify|egress|host)_(base|branch_\d+|root_\d+)(_repeat_\d+)?$}

# Rising-edge core_clk arrival at a pin at ss, either transition, nominal
# (midpoint of early and late), in ns
proc pair_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "eco_clock_pairs: no pin $name" }
  set early ""; set late ""
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} continue
          if {$corner ne "slow" || $clock ne "core_clk"} continue
          set time [$path arrival]
          if {$side eq "min" && ($early eq "" || $time < $early)} { set early $time }
          if {$side eq "max" && ($late eq "" || $time > $late)} { set late $time }
        }
        $paths finish
      }
    }
  }
  if {$early eq "" || $late eq ""} { error "eco_clock_pairs: no core_clk latency at $name" }
  return [expr {($early + $late) / 2 * 1e9}]
}

# {mean latest} nominal latency of a group's sinks at ss, in ns
proc pair_group_latency {group} {
  set net [[[[ord::get_db_block] findInst $group] findITerm X] getNet]
  set values {}
  foreach sink [clock_sinks $net] {
    set found [sink_latency [lindex $sink 0] core_clk]
    if {![dict exists $found slow]} { error "eco_clock_pairs: no latency at [lindex $sink 0]" }
    lassign [dict get $found slow] early late
    lappend values [expr {($early + $late) / 2 * 1e9}]
  }
  if {![llength $values]} { error "eco_clock_pairs: group $group has no sinks" }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

proc pair_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Input pins on a net other than antenna diodes
proc pair_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {__diode_\d+$} [[[$iterm getInst] getMaster] getName]]} continue
    lappend loads $iterm
  }
  return $loads
}

proc pair_inverter {inst} {
  return [expr {[regexp $::pair_stem_pattern [$inst getName]] &&
                [regexp {__(inv|clkinv)_\d+$} [[$inst getMaster] getName]]}]
}

# Cells from the regional gate's first load down to a group root
proc pair_path {group} {
  set block [ord::get_db_block]
  set path [list [$block findInst $group]]
  while 1 {
    set driver [pair_driver [[[lindex $path 0] findITerm A] getNet]]
    if {$driver eq "" || [regexp {__s?dlclkp_} [[$driver getMaster] getName]]} break
    set path [linsert $path 0 $driver]
  }
  return $path
}

# Group roots below a cell's output
proc pair_groups_below {inst} {
  set found {}
  set todo [list $inst]
  while {[llength $todo]} {
    set todo [lassign $todo cell]
    if {[regexp $::pair_group_pattern [$cell getName]]} { lappend found [$cell getName]; continue }
    set output [clock_passing_output $cell]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    foreach iterm [pair_loads [$output getNet]] { lappend todo [$iterm getInst] }
  }
  return $found
}

# Half perimeter of a set of pins, in um
proc pair_span {iterms} {
  set xs {}; set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
    lappend xs $x; lappend ys $y
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                 [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::pair_dbu)}]
}

proc pair_collapse {first second} {
  set net_in  [[$first findITerm A] getNet]
  set net_mid [[$first findITerm Y] getNet]
  set net_out [[$second findITerm Y] getNet]
  foreach iterm [$net_mid getITerms] {
    set inst [$iterm getInst]
    if {[regexp {__diode_\d+$} [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr ::pair_diodes
    }
  }
  set moved {}
  foreach iterm [$net_out getITerms] {
    if {[$iterm isInputSignal]} { lappend moved $iterm }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net_in
  }
  odb::dbInst_destroy $first
  odb::dbInst_destroy $second
  odb::dbNet_destroy $net_mid
  odb::dbNet_destroy $net_out
  if {[$net_in getWire] ne "NULL"} { odb::dbWire_destroy [$net_in getWire] }
}

set pair_groups {}
foreach inst [$pair_block getInsts] {
  if {[regexp $pair_group_pattern [$inst getName]]} { lappend pair_groups [$inst getName] }
}
if {[llength $pair_groups] < 6} { error "eco_clock_pairs: [llength $pair_groups] group roots found" }
set pair_latency [dict create]
foreach group $pair_groups { dict set pair_latency $group [pair_group_latency $group] }
set pair_late [lsort -real -decreasing -index 1 [lmap group $pair_groups {
  list $group [lindex [dict get $pair_latency $group] 1]
}]]
set pair_over 0
foreach entry $pair_late { if {[lindex $entry 1] > $pair_ceiling} { incr pair_over } }
puts "eco_clock_pairs: [llength $pair_groups] groups, $pair_over over the ceiling of $pair_ceiling ns"

set_routing_layers -signal met1-met4 -clock met3-met4
foreach layer {met1 met2 met3 met4} value {0.20 0.20 0.10 0.10} {
  set_global_routing_layer_adjustment $layer $value
}
log_cmd global_route -start_incremental -allow_congestion

set pair_taken 0
set pair_padded 0
set pair_diodes 0
set pair_left {}
foreach entry [lrange $pair_late 0 [expr {$pair_over - 1}]] {
  set group [lindex $entry 0]
  for {set round 1} {$round <= $pair_rounds} {incr round} {
    lassign [dict get $pair_latency $group] mean latest
    if {$latest <= $pair_ceiling} break
    set path [pair_path $group]
    # A group below a delay cell is left to the relief in eco.tcl
    if {[llength [lsearch -all -regexp [lmap cell $path {$cell getName}] {^clk_stem_pad_\d+$}]]} {
      incr pair_padded
      break
    }
    set best ""
    for {set i 0} {$i + 1 < [llength $path]} {incr i} {
      set first  [lindex $path $i]
      set second [lindex $path [expr {$i + 1}]]
      if {![pair_inverter $first] || ![pair_inverter $second]} continue
      if {[llength [pair_loads [[$first findITerm Y] getNet]]] != 1} continue
      set joined [concat [[[$first findITerm A] getNet] getITerms] [pair_loads [[$second findITerm Y] getNet]]]
      set joined [lsearch -all -inline -not -exact $joined [$first findITerm A]]
      if {[pair_span $joined] > $pair_span_um} continue
      set saving [expr {[pair_arrival [$second getName]/Y] - [pair_arrival [$first getName]/A]}]
      if {$saving <= 0} continue
      set below [pair_groups_below $second]
      set fits 1
      foreach other $below {
        if {[lindex [dict get $pair_latency $other] 0] - $saving < $pair_target - $pair_reach_ns} { set fits 0; break }
      }
      if {!$fits} continue
      set key [list [llength $below] [expr {-$saving}]]
      if {$best eq "" || [lindex $key 0] < [lindex $best 0 0] ||
          ([lindex $key 0] == [lindex $best 0 0] && [lindex $key 1] < [lindex $best 0 1])} {
        set best [list $key $first $second $saving $below]
      }
    }
    if {$best eq ""} break
    lassign $best key first second saving below
    puts [format "eco_clock_pairs: %s: %s and %s out, %.3f ns on the extraction, %d groups below" \
      $group [$first getName] [$second getName] $saving [llength $below]]
    pair_collapse $first $second
    incr pair_taken
    sta::worst_slack_cmd max
    foreach other $below {
      lassign [dict get $pair_latency $other] m l
      dict set pair_latency $other [list [expr {$m - $saving}] [expr {$l - $saving}]]
    }
  }
  if {[lindex [dict get $pair_latency $group] 1] > $pair_ceiling} {
    lappend pair_left [format "%s %.3f" $group [lindex [dict get $pair_latency $group] 1]]
  }
}
puts "eco_clock_pairs: $pair_taken pairs taken out, $pair_diodes antenna diodes with them; $pair_padded late groups below a delay cell left to the relief"
puts "eco_clock_pairs: groups still over the ceiling by the bookkeeping: [llength $pair_left] (latest: [join [lrange $pair_left 0 9] {, }])"

log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 10
orfs_write_db $pair_db
