# ============================================================================
# cts_stem_balance.tcl
# Delay padding in the stem trees toward one latency
# ============================================================================

source [file join [file dirname [info script]] clock_sinks.tcl]

# ORFS sources its hooks inside a procedure.
global stem_target stem_ceiling stem_least stem_corner stem_pad_cells stem_pad_delay stem_pads \
  stem_pattern parent children tops stem_extracted
if {![info exists stem_extracted]} { set stem_extracted 0 }

# ---------------------------------------------------------------- targets
# Nominal latency at the slow corner, in ns. With 5% derates the window of
# 3.2 to 3.8 ns leaves 3.37 to 3.62 ns, and every group aims at the middle.
set stem_target  $::env(ZGW_CLOCK_TARGET_NS)
set stem_ceiling 3.62
set stem_least   0.10
set stem_corner  slow
set stem_rounds  4

# Delay cells, their delay at the slow corner in front of a stem cell and
# how many of each one padding may use, from the Liberty tables. The
# shortest cell that can be added takes about 0.21 ns.
set stem_pad_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 1.05 4
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.66 1
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.42 1
  sky130_fd_sc_hd__clkbuf_4        0.28 1
  sky130_fd_sc_hd__buf_8           0.22 2
}
foreach {master delay most} $stem_pad_cells { set stem_pad_delay($master) $delay }
set stem_pads 0

set block [ord::get_db_block]

# The stem inverters were dont_touch only for the tree builder's step.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [regexp {^(clk_\w+|can_clk|hclk)_(base|branch_\d+|root_\d+)(_repeat_\d+)?$} [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# ---------------------------------------------------------------- stem trees
# Padding goes in front of a base, a branch or a group root of the
# core_clk trees. parent($cell) is the next such cell above it.
set group_pattern {^clk_(always_on|ingress|context|verify|egress|host)_root_\d+$}
set stem_pattern  {^clk_(always_on|ingress|context|verify|egress|host)_(base|branch_\d+|root_\d+)$}
set groups {}
foreach inst [$block getInsts] {
  if {[regexp $group_pattern [$inst getName]]} { lappend groups [$inst getName] }
}
if {[llength $groups] < 6} { error "cts_stem_balance: [llength $groups] group roots found" }
set groups [lsort -dictionary $groups]

# The padded cell above a cell's input, through repeaters and pads
proc stem_parent {inst} {
  set block [ord::get_db_block]
  while 1 {
    set net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set name [$driver getName]
    if {[regexp $::stem_pattern $name]} { return $name }
    if {![regexp {_repeat_\d+$|^clk_stem_pad_\d+$} $name]} { return "" }
    set inst $driver
  }
}

# Mean, latest and earliest nominal latency and sinks of one group, in ns
proc group_latency {group} {
  set net [[[[ord::get_db_block] findInst $group] findITerm X] getNet]
  set values {}
  foreach sink [clock_sinks $net] {
    set found [sink_latency [lindex $sink 0] core_clk]
    if {![dict exists $found $::stem_corner]} { error "cts_stem_balance: no latency at [lindex $sink 0]" }
    lassign [dict get $found $::stem_corner] early late
    lappend values [expr {($early + $late) / 2 * 1e9}]
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] [llength $values]]
}

# Placement estimates at the tree step; on the routed database (eco.tcl
# sets stem_extracted to 1) the extracted parasitics that are loaded.
proc group_latencies {groups} {
  if {!$::stem_extracted} { estimate_parasitics -placement }
  sta::worst_slack_cmd max
  set result [dict create]
  foreach group $groups {
    dict set result $group [group_latency $group]
  }
  return $result
}

# Delay cells for a shortfall: the most delay that stays within it, or at
# a group root, the nearest to it that stays under the ceiling. In front
# of an inverter the last cell is a buffer, because a delay cell gave the
# inverter's input 150 to 180 ps of slew at the typical corner.
proc pad_choice {short room nearest buffered} {
  set best {}
  set best_error ""
  set choices {{}}
  foreach {master delay most} $::stem_pad_cells {
    set longer {}
    foreach choice $choices {
      for {set count 0} {$count <= $most} {incr count} {
        lappend longer [concat $choice [lrepeat $count $master]]
      }
    }
    set choices $longer
  }
  foreach choice $choices {
    if {![llength $choice]} continue
    if {$buffered && ![regexp {__(clkbuf|buf)_\d+$} [lindex $choice end]]} continue
    set delay [tcl::mathop::+ 0.0 {*}[lmap master $choice {set ::stem_pad_delay($master)}]]
    if {$delay > $room} continue
    if {$nearest} {
      set error [expr {abs($short - $delay)}]
      if {$error >= $short} continue
    } else {
      if {$delay > $short} continue
      set error [expr {$short - $delay}]
    }
    if {$best_error eq "" || $error < $best_error - 1e-6} {
      set best_error $error
      set best $choice
    }
  }
  return $best
}

# Delay cells in front of a cell's input, beside it, the longest first.
# A delay cell's slow edge never drives more than one stem cell input.
proc pad_cell {name masters} {
  set block [ord::get_db_block]
  set inst  [$block findInst $name]
  set input [$inst findITerm A]
  lassign [$inst getLocation] x y
  foreach master $masters {
    incr ::stem_pads
    while {[$block findInst clk_stem_pad_$::stem_pads] ne "NULL" ||
           [dict exists $::stem_unpadded clk_stem_pad_$::stem_pads]} { incr ::stem_pads }
    set net_in [$input getNet]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] clk_stem_pad_$::stem_pads]
    set net [odb::dbNet_create $block clk_stem_pad_net_$::stem_pads]
    $net setSigType CLOCK
    $input disconnect
    [$pad findITerm A] connect $net_in
    [$pad findITerm X] connect $net
    $input connect $net
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
  }
}

# ---------------------------------------------------------------- padding
# Each round pads every cell by what its earliest group below still lacks,
# less what its parent gets in the same round. A branch is padded only
# short of its earliest group, and a group root to the nearest step.
set parent   [dict create]
set children [dict create]
set tops     {}
foreach group $groups {
  set node $group
  while {$node ne ""} {
    set above [stem_parent [$block findInst $node]]
    dict set parent $node $above
    if {$above ne ""} { dict lappend children $above $node }
    set node $above
  }
}
dict for {node above} $parent {
  if {$above eq ""} { lappend tops $node }
}

proc subtree_groups {node} {
  if {![dict exists $::children $node]} { return [list $node] }
  set found {}
  foreach child [lsort -unique [dict get $::children $node]] { lappend found {*}[subtree_groups $child] }
  return $found
}

# ---------------------------------------------------------------- relief
# Padding on estimates can leave a stem late once its wires are extracted:
# in R19 every host group (28) and 20 egress and context groups read 3.663
# to 3.914 ns nominal at ss after the tree step's padding, against the
# 3.62 ns ceiling, while their paths held 0.7 to 1.5 ns of delay cells
# (clk_stem_pad_*) from that padding, which no later step removes. On the
# routed database (stem_extracted) each delay cell whose groups below are
# all later than the target by at least its delay, less stem_relief_margin,
# is taken out again before the padding below, which then pads the groups
# that this leaves early. The delay cell sits beside the stem cell it
# feeds, so that cell's input takes the delay cell's input net (whose
# extracted wire then lacks the few microns to the new pin), and every
# signal wire is routed again after this stage.
global stem_relief_margin stem_relief_reach stem_relieved stem_unpadded
if {![info exists stem_unpadded]} { set stem_unpadded [dict create] }
set stem_relief_margin 0.10
set stem_relief_reach  0.30
set stem_relieved 0

# The stem cell that a delay cell feeds, through further delay cells
proc pad_node {pad} {
  set inst $pad
  while 1 {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
    }
    if {[llength $loads] != 1} { return "" }
    set inst [lindex $loads 0]
    set name [$inst getName]
    if {[regexp $::stem_pattern $name]} { return $name }
    if {![regexp {^clk_stem_pad_\d+$} $name]} { return "" }
  }
}

# A removed delay cell's name is not given again: the routed repair takes
# a cell of a known name and master for an unchanged one and keeps it in
# place (trial R20b stopped on 23 overlaps where new delay cells took the
# names of removed ones).
proc unpad {pad} {
  set block [ord::get_db_block]
  dict set ::stem_unpadded [$pad getName] 1
  set net_in  [[$pad findITerm A] getNet]
  set net_out [[$pad findITerm X] getNet]
  set loads {}
  foreach iterm [$net_out getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net_in
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net_out
}

if {$stem_extracted} {
  for {set round 1} {$round <= 3} {incr round} {
    set latency [group_latencies $groups]
    set names {}
    foreach inst [$block getInsts] {
      if {[regexp {^clk_stem_pad_\d+$} [$inst getName]]} { lappend names [$inst getName] }
    }
    set removed 0
    foreach name [lsort -dictionary $names] {
      set pad [$block findInst $name]
      set node [pad_node $pad]
      if {$node eq ""} continue
      set master [[$pad getMaster] getName]
      if {![info exists stem_pad_delay($master)]} continue
      set delay $stem_pad_delay($master)
      # A delay cell's slow edge stays off a stem cell's input (see pad_choice)
      set driver ""
      foreach iterm [[[$pad findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] }
      }
      if {[string match *clkdlybuf* $driver] && ![string match *clkdlybuf* $master]} continue
      set below [subtree_groups $node]
      set excess ""
      set latest ""
      foreach group $below {
        set late [expr {[lindex [dict get $latency $group] 0] - $stem_target}]
        if {$excess eq "" || $late < $excess} { set excess $late }
        set last [lindex [dict get $latency $group] 1]
        if {$latest eq "" || $last > $latest} { set latest $last }
      }
      # Removed where no group below comes out earlier than the target by
      # more than the margin, or, where a group below is over the ceiling,
      # where none comes out earlier than the target by more than
      # stem_relief_reach, which the padding below then makes good.
      if {$excess < $delay - $stem_relief_margin &&
          !($latest > $stem_ceiling && $excess >= $delay - $stem_relief_reach)} continue
      unpad $pad
      incr removed
      foreach group $below {
        dict set latency $group [lreplace [dict get $latency $group] 0 1 \
          [expr {[lindex [dict get $latency $group] 0] - $delay}] \
          [expr {[lindex [dict get $latency $group] 1] - $delay}]]
      }
    }
    incr stem_relieved $removed
    puts "cts_stem_balance: relief round $round, $removed delay cells removed"
    if {!$removed} break
  }
}

for {set round 1} {$round <= $stem_rounds} {incr round} {
  set latency [group_latencies $groups]
  set padded 0
  set queue [lmap top $tops {list $top 0.0}]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry node given
    set short ""
    set room  ""
    foreach group [subtree_groups $node] {
      lassign [dict get $latency $group] mean latest
      set group_short [expr {$stem_target - $mean}]
      set group_room  [expr {$stem_ceiling - $latest}]
      if {$short eq "" || $group_short < $short} { set short $group_short }
      if {$room eq "" || $group_room < $room} { set room $group_room }
    }
    set short [expr {$short - $given}]
    set room  [expr {$room - $given}]
    set leaf [expr {![dict exists $children $node]}]
    set masters {}
    if {$short >= $stem_least || $leaf && $short >= $stem_least / 2} {
      set inverter [string match *inv* [[[$block findInst $node] getMaster] getName]]
      set masters [pad_choice $short $room $leaf $inverter]
    }
    if {[llength $masters]} {
      pad_cell $node $masters
      incr padded [llength $masters]
    }
    set delay [tcl::mathop::+ 0.0 {*}[lmap master $masters {set ::stem_pad_delay($master)}]]
    if {!$leaf} {
      foreach child [lsort -unique [dict get $children $node]] {
        lappend queue [list $child [expr {$given + $delay}]]
      }
    }
  }
  puts "cts_stem_balance: round $round, $padded delay cells, $stem_pads in all"
  if {!$padded} break
}

# ---------------------------------------------------------------- trim
# The shortest delay cell adds about 0.21 ns. A group still short of the
# target by stem_trim or more gets a slower root where that brings its
# mean nearer, its latest sink stays under the ceiling and the slew at
# the root's loads stays within stem_trim_slew at the slow corner (about
# 140 ps at the typical one).
set stem_trim      0.04
set stem_trim_slew 0.22
set latency [group_latencies $groups]
set trimmed 0
foreach group $groups {
  lassign [dict get $latency $group] mean latest
  set best_error [expr {$stem_target - $mean}]
  if {$best_error < $stem_trim} continue
  set inst [$block findInst $group]
  set best [$inst getMaster]
  foreach name {clkbuf_16 buf_12 clkbuf_8 buf_8 buf_6 clkbuf_4 buf_4} {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
    sta::worst_slack_cmd max
    lassign [group_latency $group] mean latest
    set slew 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
    set error [expr {abs($stem_target - $mean)}]
    if {$latest <= $stem_ceiling && $slew <= $stem_trim_slew && $error < $best_error} {
      set best_error $error
      set best [$inst getMaster]
    }
  }
  $inst swapMaster $best
  if {[$best getName] ne "sky130_fd_sc_hd__buf_16"} { incr trimmed }
}
sta::worst_slack_cmd max
puts "cts_stem_balance: $trimmed group roots trimmed"

# ---------------------------------------------------------------- summary
set latency [group_latencies $groups]
foreach group $groups {
  lassign [dict get $latency $group] mean latest earliest sinks
  puts [format "cts_stem_balance: %-24s %-24s %5d sinks, mean %.3f, min %.3f, max %.3f ns" \
    $group [regsub sky130_fd_sc_hd__ [[[$block findInst $group] getMaster] getName] ""] $sinks $mean $earliest $latest]
}
