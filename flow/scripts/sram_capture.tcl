# ============================================================================
# sram_capture.tcl
# Read-data capture registers beside their SRAM's output pins
# ============================================================================
#
# PRE_RESIZE_TCL: runs on the global placement, before the placement repair.
#
# An SRAM launches its read data on the falling edge of its clock, so the
# path from a dout pin to the wrapper's capture register (rdata0, rdata1 in
# zgw_sram_*.sv) has half a period, less the SRAM's 1.49 ns clock-to-output.
# The timing-driven placer pulls these registers towards the logic that
# reads them, which for the buffer banks lies across the die: in run R17
# the worst sign-off path (-1.162 ns at ss) ran from bank 3's dout1[19]
# through 15 wire buffers to rdata1[19], and bank 2 gave the worst path at
# placement and after the routed repair of R18.
#
# Each capture register, and the cells of its data input cone that feed
# nothing else (the enable multiplexer, and the wire buffers that the
# timing-driven placement put on the dout net), are moved to a point just outside
# the macro edge that carries the dout pin they read. The long wire then
# lies after the register, where the path has a whole period. The
# placement repair and the detailed placement that follow legalise and
# buffer from there.
#
# The script fails if it finds no capture register at all, or if a capture
# register reads no dout pin of its own SRAM within eight levels.

set zgw_block [ord::get_db_block]
set zgw_dbu   [$zgw_block getDbUnitsPerMicron]
# Distance from the macro edge to the moved cells (um)
set zgw_capture_gap 8.0

proc zgw_is_register {inst} {
  return [regexp {__(s?e?df|dl[xr])} [[$inst getMaster] getName]]
}

# Driver instance of a net (first output iterm), or "" for a port or none
proc zgw_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Point outside the macro edge nearest to the pin, in dbu
proc zgw_outside_point {macro iterm gap_dbu} {
  set mb [$macro getBBox]
  set pb [$iterm getBBox]
  set px [expr {([$pb xMin] + [$pb xMax]) / 2}]
  set py [expr {([$pb yMin] + [$pb yMax]) / 2}]
  set d [dict create \
    left   [expr {$px - [$mb xMin]}] \
    right  [expr {[$mb xMax] - $px}] \
    bottom [expr {$py - [$mb yMin]}] \
    top    [expr {[$mb yMax] - $py}]]
  set edge left
  dict for {e v} $d { if {$v < [dict get $d $edge]} { set edge $e } }
  switch $edge {
    left   { return [list [expr {[$mb xMin] - $gap_dbu}] $py] }
    right  { return [list [expr {[$mb xMax] + $gap_dbu}] $py] }
    bottom { return [list $px [expr {[$mb yMin] - $gap_dbu}]] }
    top    { return [list $px [expr {[$mb yMax] + $gap_dbu}]] }
  }
}

set zgw_moved_regs  0
set zgw_moved_cells 0
foreach macro [$zgw_block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set mname [$macro getName]
  if {![string match *u_sram $mname]} continue
  set prefix [string range $mname 0 end-6]
  # dout iterms of this macro, by net
  set dout_of_net [dict create]
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict set dout_of_net [$net getName] $iterm
  }
  set regs 0
  foreach inst [$zgw_block getInsts] {
    set name [$inst getName]
    if {![string equal -length [string length "${prefix}rdata"] "${prefix}rdata" $name]} continue
    if {[string match "${prefix}rdata?_raw*" $name]} continue
    if {![zgw_is_register $inst]} continue
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} continue
    # Data input cone: cells whose every load lies in the cone
    set cone [dict create [$inst getName] 1]
    set move {}
    set pin ""
    set frontier [list [$d getNet]]
    for {set level 0} {$level < 8 && [llength $frontier]} {incr level} {
      set next {}
      foreach net $frontier {
        if {[dict exists $dout_of_net [$net getName]]} {
          set pin [dict get $dout_of_net [$net getName]]
          continue
        }
        set drv [zgw_net_driver $net]
        if {$drv eq ""} continue
        set c [$drv getInst]
        if {[[$c getMaster] isBlock] || [zgw_is_register $c]} continue
        set own 1
        foreach load [$net getITerms] {
          if {$load eq $drv} continue
          if {![dict exists $cone [[$load getInst] getName]]} { set own 0 }
        }
        if {!$own || [dict exists $cone [$c getName]]} continue
        dict set cone [$c getName] 1
        lappend move $c
        foreach it [$c getITerms] {
          if {[$it isInputSignal] && [$it getNet] ne "NULL"} { lappend next [$it getNet] }
        }
      }
      set frontier $next
    }
    if {$pin eq ""} {
      error "sram_capture: $name reads no dout pin of $mname within eight levels"
    }
    lassign [zgw_outside_point $macro $pin [expr {int($zgw_capture_gap * $zgw_dbu)}]] x y
    set core [$zgw_block getCoreArea]
    set x [expr {min(max($x, [$core xMin] + 5 * $zgw_dbu), [$core xMax] - 5 * $zgw_dbu)}]
    set y [expr {min(max($y, [$core yMin] + 5 * $zgw_dbu), [$core yMax] - 5 * $zgw_dbu)}]
    foreach c [concat [list $inst] $move] {
      set w [[$c getMaster] getWidth]
      set h [[$c getMaster] getHeight]
      $c setLocation [expr {$x - $w / 2}] [expr {$y - $h / 2}]
      $c setPlacementStatus PLACED
    }
    incr regs
    incr zgw_moved_cells [llength $move]
  }
  puts [format "sram_capture: %-34s %3d capture registers moved" $mname $regs]
  incr zgw_moved_regs $regs
}
if {$zgw_moved_regs == 0} {
  error "sram_capture: no capture register found"
}
puts "sram_capture: $zgw_moved_regs capture registers and $zgw_moved_cells cone cells moved"
