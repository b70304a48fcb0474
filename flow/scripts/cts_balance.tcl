# ============================================================================
# cts_balance.tcl
# Delay padding toward the core_clk insertion window
# ============================================================================

source [file join [file dirname [info script]] clock_sinks.tcl]

# ORFS sources its hooks inside a procedure.
global pad_target pad_ceiling pad_least pad_corner pad_cells pad_delay block dbu pad_count

# ---------------------------------------------------------------- targets
# Nominal latency at the slow corner, in ns. With 5% derates the window of
# 3.2 to 3.8 ns leaves 3.37 to 3.62 ns, and the tree aims at the middle.
set pad_target  $::env(ZGW_CLOCK_TARGET_NS)
set pad_ceiling 3.62
set pad_least   0.08
set pad_corner  slow

# Delay cells by their delay at the slow corner, longest first. The figures
# are first guesses, and each insertion replaces its cell's figure by the
# mean of the guess and what it gained.
set pad_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkbuf_2
               sky130_fd_sc_hd__clkbuf_1}
array set pad_delay {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.90
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.60
  sky130_fd_sc_hd__clkbuf_2        0.25
  sky130_fd_sc_hd__clkbuf_1        0.18
}

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set pad_count 0

# Mean and latest nominal latency of a list of sink pins
proc group_latency {pins} {
  set values {}
  foreach pin $pins {
    set found [sink_latency $pin core_clk]
    if {![dict exists $found $::pad_corner]} { error "cts_balance: no latency at $pin" }
    lassign [dict get $found $::pad_corner] early late
    lappend values [expr {($early + $late) / 2 * 1e9}]
  }
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] \
               [tcl::mathfunc::min {*}$values]]
}

# One delay cell in front of a buffer's input pin, beside the buffer.
# Returns the cell used, or nothing when none is short enough.
proc pad_once {target short} {
  global block dbu pad_cells pad_delay pad_count
  set cell ""
  foreach master $pad_cells {
    if {$pad_delay($master) <= $short + 0.03} { set cell $master; break }
  }
  if {$cell eq ""} { return "" }
  set iterm [$block findITerm $target]
  lassign [[$iterm getInst] getLocation] x y
  incr pad_count
  insert_buffer -load_pins [list [sta::find_pin $target]] \
    -buffer_cell $cell -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clk_pad_$pad_count -net_name clk_pad_net_$pad_count
  return $cell
}

# Pad a group until its mean (or its earliest sink) reaches the target or
# its latest sink would leave the window. The target is the input pin of
# the buffer that drives the group.
proc pad_group {target pins {aim mean}} {
  global pad_target pad_ceiling pad_least pad_delay
  set cells 0
  while {$cells < 8} {
    sta::worst_slack_cmd max
    lassign [group_latency $pins] mean latest earliest
    if {$cells > 0 && $mean - $previous > 0.02} {
      set pad_delay($cell) [expr {($pad_delay($cell) + $mean - $previous) / 2}]
    }
    set reference [expr {$aim eq "mean" ? $mean : $earliest}]
    set short [expr {min($pad_target - $reference, $pad_ceiling - $latest)}]
    if {$short < $pad_least} break
    set previous $mean
    set cell [pad_once $target $short]
    if {$cell eq ""} break
    incr cells
  }
  return [list $cells $mean $latest]
}

# ---------------------------------------------------------------- branch roots
# The always-on root and every group root below a regional gate
set branch_roots {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_(always_on|ingress|context|verify|egress|host)_root(_\d+)?$} [$inst getName]]} {
    lappend branch_roots [$inst getName]
  }
}
if {[llength $branch_roots] < 6} { error "cts_balance: [llength $branch_roots] branch roots found" }
sta::worst_slack_cmd max
foreach root [lsort -dictionary $branch_roots] {
  set buffer [$block findInst $root]
  set pins [lmap sink [clock_sinks [[$buffer findITerm X] getNet]] {lindex $sink 0}]
  lassign [pad_group $root/A $pins] cells mean latest
  puts [format "cts_balance: branch %-18s %5d sinks, mean %.3f ns, latest %.3f ns, %d cells" \
    $root [llength $pins] $mean $latest $cells]
}

# ---------------------------------------------------------------- early sinks
# A clock net with sinks more than pad_least before the target, and with
# no clock buffer among its loads, is padded in front of its driver until
# its earliest sink reaches the target or its latest the ceiling. On a net
# that also drives buffers, padding the driver would delay the whole tree
# below, so sinks that run early by more than buffer_delay get a clkbuf_4
# for each cluster of them, padded in front. Sinks closer to the target
# are left, since the buffer alone would carry them past the ceiling. A delay cell
# never drives flops, because its edge is slow. Two rounds, since padding
# only adds delay.
set buffer_delay  0.15
set cluster_um    150

# An SRAM's clock pin can lie 600 um from the macro's origin
proc pin_location {pin} {
  lassign [[$::block findITerm $pin] getAvgXY] found x y
  if {!$found} { error "cts_balance: no location for $pin" }
  return [list $x $y]
}
for {set round 1} {$round <= 2} {incr round} {
  array unset leaf
  foreach sink [clock_sinks [[$block findBTerm core_clk] getNet]] {
    set pin [lindex $sink 0]
    lappend leaf([[[$block findITerm $pin] getNet] getName]) $pin
  }
  set whole 0
  set split 0
  sta::worst_slack_cmd max
  foreach net_name [lsort [array names leaf]] {
    set early {}
    set least_early {}
    foreach pin $leaf($net_name) {
      lassign [group_latency [list $pin]] latency
      if {$latency < $pad_target - $pad_least} {
        lappend early $pin
        if {$latency < $pad_target - $buffer_delay} { lappend least_early $pin }
      }
    }
    if {![llength $early]} continue

    set net [$block findNet $net_name]
    set driver ""
    set passing 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        # The tree builder's dummy loads are clock buffers with no output net
        set output [clock_passing_output [$iterm getInst]]
        if {$output ne "" && [$output getNet] ne "NULL"} { incr passing }
      }
    }
    set input ""
    if {!$passing && $driver ne "" && [clock_passing_output [$driver getInst]] ne ""
        && ![regexp {__s?dlclkp_} [[[$driver getInst] getMaster] getName]]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A"} { set input $iterm }
      }
    }
    if {$input ne ""} {
      pad_group [$input getName] $leaf($net_name) earliest
      incr whole
      continue
    }

    # Clusters of early sinks, each within cluster_um of its first sink
    set left $least_early
    while {[llength $left]} {
      lassign [pin_location [lindex $left 0]] x0 y0
      set cluster {}
      set rest {}
      foreach pin $left {
        lassign [pin_location $pin] x y
        if {abs($x - $x0) + abs($y - $y0) <= $cluster_um * $dbu} { lappend cluster $pin } else { lappend rest $pin }
      }
      set left $rest
      set sum_x 0
      set sum_y 0
      foreach pin $cluster {
        lassign [pin_location $pin] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count [llength $cluster]
      incr pad_count
      set buffer [insert_buffer -net $net_name -load_pins [lmap pin $cluster {sta::find_pin $pin}] \
        -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
        -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
        -buffer_name clk_pad_$pad_count -net_name clk_pad_net_$pad_count]
      pad_group [get_full_name $buffer]/A $cluster earliest
      incr split
    }
  }
  puts "cts_balance: round $round, $whole nets padded at the driver, $split early clusters buffered, $pad_count cells in all"
}
