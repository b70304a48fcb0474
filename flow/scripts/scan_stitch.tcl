# ============================================================================
# scan_stitch.tcl
# Scan chains by clock and location
# ============================================================================

set block [ord::get_db_block]

# ---------------------------------------------------------------- tracing
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return $bterm }
  }
  return ""
}

# The port that clocks a net, through buffers, inverters and clock gates
proc clock_root {net} {
  global root_of
  if {[info exists root_of($net)]} { return $root_of($net) }
  set start $net
  for {set hops 0} {$hops < 64} {incr hops} {
    set driver [driver_of $net]
    if {$driver eq ""} { break }
    if {[string match "*dbBTerm*" $driver]} {
      set root_of($start) [$driver getName]
      return $root_of($start)
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv|dlybuf\w*|dlygate\w*|dlymetal\w*)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} { break }
  }
  set root_of($start) ""
  return ""
}

# A synchroniser's first stage takes its D from a flop of another clock, or
# from a tie cell (a reset synchroniser). A chain must not end on one.
proc first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  for {set hops 0} {$net ne "NULL" && $hops < 8} {incr hops} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} { return 0 }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__conb_} $master]} { return 1 }
    if {[regexp {__s(df|edf)\w+} $master]} {
      set here  [clock_root [[$flop findITerm CLK] getNet]]
      set there [clock_root [[$inst findITerm CLK] getNet]]
      return [expr {$here ne $there}]
    }
    if {![regexp {__(clk)?buf_} $master]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# ---------------------------------------------------------------- flops by clock
set chains_core $::env(SCAN_CHAINS_CORE)
set by_clock [dict create core_clk {} can_clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s(df|edf)\w+$} [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $by_clock $root]} {
    utl::error FLW 931 "scan flop [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend by_clock $root [list $inst $x $y]
}

# ---------------------------------------------------------------- order
# core_clk flops are cut into vertical strips of equal count, one chain
# each. A chain runs down the west half of its strip and back up the east
# half, so both of its ends lie at the north edge, where the scan pins are.
proc serpentine {flops} {
  set flops [lsort -real -index 1 $flops]
  set half  [expr {[llength $flops] / 2}]
  set down  [lsort -real -decreasing -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set up    [lsort -real -increasing -index 2 [lrange $flops $half end]]
  set order {}
  foreach entry [concat $down $up] { lappend order [lindex $entry 0] }
  return $order
}

set core_flops [lsort -real -index 1 [dict get $by_clock core_clk]]
set per_chain  [expr {double([llength $core_flops]) / $chains_core}]
set chains {}
for {set k 0} {$k < $chains_core} {incr k} {
  set first [expr {round($k * $per_chain)}]
  set last  [expr {round(($k + 1) * $per_chain) - 1}]
  lappend chains [serpentine [lrange $core_flops $first $last]]
}
lappend chains [serpentine [dict get $by_clock can_clk]]
lappend chains [serpentine [dict get $by_clock hclk]]

# ---------------------------------------------------------------- stitch
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 932 "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

set index 0
foreach chain $chains {
  if {[llength $chain] == 0} {
    utl::error FLW 933 "scan chain $index has no flops"
  }

  # Move the last flop that is no first stage to the end of the chain.
  for {set tail [expr {[llength $chain] - 1}]} {$tail >= 0} {incr tail -1} {
    if {![first_stage [lindex $chain $tail]]} break
  }
  if {$tail < 0} { utl::error FLW 934 "scan chain $index holds only synchroniser first stages" }
  set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]

  set previous [port_net "scan_in\[$index\]"]
  foreach flop $chain {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
  }

  # The RTL ties scan_out low; the tie goes and the port joins the last Q.
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set tie_net  [$out_port getNet]
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      set inst [$iterm getInst]
      $iterm disconnect
      if {[regexp {__conb_} [[$inst getMaster] getName]]} {
        set used 0
        foreach other [$inst getITerms] {
          set type [[$other getMTerm] getSigType]
          if {[$other getNet] ne "NULL" && $type ni {POWER GROUND}} { set used 1 }
        }
        if {!$used} { odb::dbInst_destroy $inst }
      }
    }
    $out_port disconnect
    odb::dbNet_destroy $tie_net
  }
  $out_port connect $previous

  set clock [clock_root [[[lindex $chain 0] findITerm CLK] getNet]]
  puts [format "scan: chain %d on %-8s %5d flops" $index $clock [llength $chain]]
  incr index
}
