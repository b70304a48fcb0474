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
set pad_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkbuf_2}
array set pad_delay {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.90
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.60
  sky130_fd_sc_hd__clkbuf_2        0.25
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
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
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

# Pad a group until its mean reaches the target or its latest sink would
# leave the window. The target is the input pin of the buffer that drives
# the group.
proc pad_group {target pins} {
  global pad_target pad_ceiling pad_least pad_delay
  set cells 0
  while {$cells < 8} {
    sta::worst_slack_cmd max
    lassign [group_latency $pins] mean latest
    if {$cells > 0 && $mean - $previous > 0.02} {
      set pad_delay($cell) [expr {($pad_delay($cell) + $mean - $previous) / 2}]
    }
    set short [expr {min($pad_target - $mean, $pad_ceiling - $latest)}]
    if {$short < $pad_least} break
    set previous $mean
    set cell [pad_once $target $short]
    if {$cell eq ""} break
    incr cells
  }
  return [list $cells $mean $latest]
}

# ---------------------------------------------------------------- branch roots
set branch_roots {clk_always_on_root clk_ingress_root clk_context_root clk_verify_root clk_egress_root clk_host_root}
sta::worst_slack_cmd max
foreach root $branch_roots {
  set buffer [$block findInst $root]
  set pins [lmap sink [clock_sinks [[$buffer findITerm X] getNet]] {lindex $sink 0}]
  lassign [pad_group $root/A $pins] cells mean latest
  puts [format "cts_balance: branch %-18s %5d sinks, mean %.3f ns, latest %.3f ns, %d cells" \
    $root [llength $pins] $mean $latest $cells]
}

# ---------------------------------------------------------------- early sinks
# On every net that clocks sinks, those more than pad_least before the
# target get a clock buffer of their own, and delay cells in front of it.
# A delay cell never drives flops, because its edge is slow.
array unset leaf
foreach sink [clock_sinks [[$block findBTerm core_clk] getNet]] {
  set pin [lindex $sink 0]
  lappend leaf([[[$block findITerm $pin] getNet] getName]) $pin
}
set padded 0
sta::worst_slack_cmd max
foreach net_name [lsort [array names leaf]] {
  set early {}
  foreach pin $leaf($net_name) {
    lassign [group_latency [list $pin]] latency
    if {$latency < $pad_target - $pad_least} { lappend early $pin }
  }
  if {![llength $early]} continue
  incr pad_count
  set first [$block findITerm [lindex $early 0]]
  lassign [[$first getInst] getLocation] x y
  set buffer [insert_buffer -net $net_name -load_pins [lmap pin $early {sta::find_pin $pin}] \
    -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name clk_pad_$pad_count -net_name clk_pad_net_$pad_count]
  pad_group [get_full_name $buffer]/A $early
  incr padded
}
puts "cts_balance: early sinks padded on $padded nets, $pad_count cells in all"
