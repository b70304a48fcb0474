# ============================================================================
# eco_chains.tcl
# Wire-buffer chains that run far from their source and loads
# ============================================================================
#
# Sourced by eco.tcl. The repair at global route (grt_layers.tcl) buffers
# a net along its global route. Where that route detours, the buffers
# stand along the detour, and every later route keeps it, since each
# buffer's nets are short. On R20's routed database (the same as R21's),
# 74 chains of 2 to 19 such buffers, 524 in all, ran at least three
# times, and 200 um more than, the distance from their source to their
# farthest load. Bank 3's read-data nets were among them: 12 buffers
# round the SRAM from a pin to a capture register 9 um away.
#
# A chain is a run of buffers, each but the last driving only the next
# (antenna diodes aside). Its length is the Manhattan path from the
# source pin through each buffer to the farthest load; its span is the
# Manhattan distance from the source pin to the farthest load.

proc eco_chain_is_buffer {inst} {
  if {[$inst isFixed]} { return 0 }
  if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} { return 0 }
  set in [$inst findITerm A]
  set out [$inst findITerm X]
  if {$in eq "NULL" || $out eq "NULL"} { return 0 }
  foreach iterm [list $in $out] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} { return 0 }
  }
  return 1
}

proc eco_chain_is_diode {inst} {
  return [string match *__diode_* [[$inst getMaster] getName]]
}

# Loads of a net, antenna diodes left out
proc eco_chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![eco_chain_is_diode [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_chain_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc eco_chain_dist {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The next buffer of a chain: the only load of the net that inst drives
proc eco_chain_next {inst} {
  set loads [eco_chain_loads [[$inst findITerm X] getNet]]
  if {[llength $loads] != 1} { return "" }
  set next [[lindex $loads 0] getInst]
  if {![eco_chain_is_buffer $next]} { return "" }
  return $next
}

# Chains whose length exceeds ratio times their span and span + extra_um.
# Returns a list of {buffers source_net length_um span_um} entries.
proc eco_detour_chains {ratio extra_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set chains {}
  foreach inst [$block getInsts] {
    if {![eco_chain_is_buffer $inst]} continue
    set source_net [[$inst findITerm A] getNet]
    # Only chain heads: the driver of the input net is not a chain buffer
    # whose only load is this one.
    set source ""
    foreach iterm [$source_net getITerms] {
      if {[$iterm isOutputSignal]} { set source $iterm }
    }
    if {$source eq ""} continue
    set driver [$source getInst]
    if {[eco_chain_is_buffer $driver] && [eco_chain_next $driver] eq $inst} continue
    set from [eco_chain_xy $source]
    set buffers [list $inst]
    set length [eco_chain_dist $from [eco_chain_xy [$inst findITerm A]]]
    set last $inst
    while {[set next [eco_chain_next $last]] ne ""} {
      if {[lsearch -exact $buffers $next] >= 0} break
      set length [expr {$length + [eco_chain_dist [eco_chain_xy [$last findITerm X]] \
        [eco_chain_xy [$next findITerm A]]]}]
      lappend buffers $next
      set last $next
    }
    if {[llength $buffers] < 2} continue
    set loads [eco_chain_loads [[$last findITerm X] getNet]]
    if {[llength $loads] == 0} continue
    set span 0
    set tail 0
    foreach load $loads {
      set span [expr {max($span, [eco_chain_dist $from [eco_chain_xy $load]])}]
      set tail [expr {max($tail, [eco_chain_dist [eco_chain_xy [$last findITerm X]] [eco_chain_xy $load]])}]
    }
    set length [expr {($length + $tail) / $dbu}]
    set span [expr {$span / $dbu}]
    if {$length > $ratio * $span && $length > $span + $extra_um} {
      lappend chains [list $buffers [$source_net getName] $length $span]
    }
  }
  return $chains
}

# Chains that span up to short_um lose their buffers: the joined net is
# short enough to need none. Longer chains keep their buffers, spread
# evenly on the straight line from the source pin to the farthest load,
# since the routed repair can't buffer a long joined net: the nets that
# it changes keep their extracted parasitics (RSZ-0075, makeBufferedNet
# failed, in run R20b). Returns {short long}, each a list of chains.
proc eco_split_chains {chains short_um} {
  set short {}
  set long {}
  foreach chain $chains {
    if {[lindex $chain 3] <= $short_um} { lappend short $chain } else { lappend long $chain }
  }
  return [list $short $long]
}

# Moves each long chain's buffers onto the straight line from its source
# pin to its farthest load, evenly spaced; the detailed placement that
# follows legalises them. A chain with a place within 10 um of a macro
# stays where it is. Returns the number of buffers moved.
proc eco_straighten_chains {chains} {
  # Macro outlines with a 10 um margin
  set ::eco_chain_macro_boxes {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    set m [expr {10 * $dbu}]
    lappend ::eco_chain_macro_boxes [list [expr {[$b xMin] - $m}] [expr {[$b yMin] - $m}] \
      [expr {[$b xMax] + $m}] [expr {[$b yMax] + $m}]]
  }
  set moved 0
  foreach chain $chains {
    set buffers [lindex $chain 0]
    set source_net [[[lindex $buffers 0] findITerm A] getNet]
    set from ""
    foreach iterm [$source_net getITerms] {
      if {[$iterm isOutputSignal]} { set from [eco_chain_xy $iterm] }
    }
    set last [lindex $buffers end]
    set to $from
    set far -1
    foreach load [eco_chain_loads [[$last findITerm X] getNet]] {
      set xy [eco_chain_xy $load]
      set d [eco_chain_dist $from $xy]
      if {$d > $far} { set far $d; set to $xy }
    }
    set n [llength $buffers]
    set places {}
    for {set i 1} {$i <= $n} {incr i} {
      set f [expr {double($i) / ($n + 1)}]
      lappend places [expr {round([lindex $from 0] + $f * ([lindex $to 0] - [lindex $from 0]))}] \
        [expr {round([lindex $from 1] + $f * ([lindex $to 1] - [lindex $from 1]))}]
    }
    # A chain whose line crosses a macro keeps its places.
    set blocked 0
    foreach {x y} $places {
      foreach box $::eco_chain_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set blocked 1 }
      }
    }
    if {$blocked} continue
    set i 0
    foreach buffer $buffers {
      incr i
      lassign [lrange $places [expr {2 * ($i - 1)}] [expr {2 * $i - 1}]] x y
      $buffer setLocation $x $y
      incr moved
    }
  }
  return $moved
}

# Removes the antenna diodes on every net of each chain, so that the
# joined net is routed from its source to its loads alone. This runs
# before the incremental global route starts: with it started, destroying
# a diode stopped the route (GRT-0703, no segment connects to the pin).
# Returns the number of diodes removed.
proc eco_remove_chain_diodes {chains} {
  set diodes {}
  foreach chain $chains {
    set buffers [lindex $chain 0]
    set nets [list [[[lindex $buffers 0] findITerm A] getNet]]
    foreach buffer $buffers { lappend nets [[$buffer findITerm X] getNet] }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[eco_chain_is_diode [$iterm getInst]]} { lappend diodes [$iterm getInst] }
      }
    }
  }
  set diodes [lsort -unique $diodes]
  foreach diode $diodes { odb::dbInst_destroy $diode }
  eco_renumber_diodes
  return [llength $diodes]
}

# The antenna repair names a new diode ANTENNA_<count + 1>, so holes in
# the numbering make it reuse a name, fail to create the cell and crash
# (signal 11 in RepairAntennas::setDiodeLoc, trial R21a). The diodes
# above the count take the free numbers.
proc eco_renumber_diodes {} {
  set block [ord::get_db_block]
  set present [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> index]} { dict set present $index $inst }
  }
  set count [dict size $present]
  set holes {}
  for {set index 1} {$index <= $count} {incr index} {
    if {![dict exists $present $index]} { lappend holes $index }
  }
  set movers {}
  dict for {index inst} $present {
    if {$index > $count} { lappend movers $index }
  }
  set movers [lsort -integer $movers]
  if {[llength $holes] != [llength $movers]} {
    error "eco: diode numbering: [llength $holes] free numbers, [llength $movers] diodes above $count"
  }
  foreach hole $holes mover $movers {
    [dict get $present $mover] rename ANTENNA_$hole
  }
  return [llength $movers]
}

# Removes the chains' buffers: the loads of each chain's last net move to
# its source net, and the buffers and their output nets are destroyed.
# This is done in odb, with the incremental global route started, so
# that the router takes the joined nets as changed. remove_buffers stopped
# here (GRT-0703): it joins the two nets' global routes at the buffer,
# and the routes that the router read from the routed database did not
# end there. A chain with a port on any of its nets is left as it is.
# Returns {buffers_removed chains_left}.
proc eco_remove_chain_buffers {chains} {
  set removed 0
  set left 0
  foreach chain $chains {
    set buffers [lindex $chain 0]
    set source [[[lindex $buffers 0] findITerm A] getNet]
    set nets [list $source]
    foreach buffer $buffers { lappend nets [[$buffer findITerm X] getNet] }
    set ports 0
    foreach net $nets { incr ports [llength [$net getBTerms]] }
    if {$ports > 0} { incr left; continue }
    set last [lindex $nets end]
    set loads {}
    foreach iterm [$last getITerms] {
      if {[$iterm getInst] ne [lindex $buffers end]} { lappend loads $iterm }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $source
    }
    # Each pin is disconnected before its cell goes, so that the global
    # router sees every pin leave its net.
    foreach buffer $buffers {
      foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
      }
      odb::dbInst_destroy $buffer
      incr removed
    }
    foreach net [lrange $nets 1 end] {
      if {[llength [$net getITerms]] > 0} { error "eco: chain net [$net getName] still has pins" }
      odb::dbNet_destroy $net
    }
  }
  return [list $removed $left]
}
