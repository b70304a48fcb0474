# ============================================================================
# check_lef.tcl
# Abstract LEF read back against the netlist's ports
# ============================================================================

set tech_lef  $::env(VIEWS_TECH_LEF)
set block_lef $::env(VIEWS_LEF)
set netlist   $::env(VIEWS_NETLIST)
set top       sukhona_zgw

set failures 0
proc fail {text} {
  global failures
  incr failures
  puts "check lef: FAIL: $text"
}

# Rectangles less one rectangle, as at most four pieces each
proc subtract {rects window} {
  lassign $window wx0 wy0 wx1 wy1
  set pieces {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$wx0 >= $x1 || $wx1 <= $x0 || $wy0 >= $y1 || $wy1 <= $y0} {
      lappend pieces $rect
      continue
    }
    if {$y0 < $wy0} { lappend pieces [list $x0 $y0 $x1 $wy0] }
    if {$wy1 < $y1} { lappend pieces [list $x0 $wy1 $x1 $y1] }
    set low  [expr {max($y0, $wy0)}]
    set high [expr {min($y1, $wy1)}]
    if {$x0 < $wx0} { lappend pieces [list $x0 $low $wx0 $high] }
    if {$wx1 < $x1} { lappend pieces [list $wx1 $low $x1 $high] }
  }
  return $pieces
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# ---------------------------------------------------------------- netlist ports
# Port bits and directions from the netlist with supply pins, read up to its
# first net declaration.
set ports [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(wire|sky130)} $line]} break
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
}
close $file
if {[dict size $ports] == 0} { fail "no port read from $netlist" }

# ---------------------------------------------------------------- LEF
read_lef $tech_lef
read_lef $block_lef

set db     [ord::get_db]
set master ""
foreach lib [$db getLibs] {
  set found [$lib findMaster $top]
  if {$found ne "NULL" && $found ne ""} { set master $found }
}
if {$master eq ""} {
  puts "check lef: FAIL: no macro $top in $block_lef"
  exit 1
}
set dbu    [$db getDbuPerMicron]
set width  [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "check lef: macro %s, class %s, %.2f x %.2f um" $top [$master getType] $width $height]
if {[$master getType] ne "BLOCK"} { fail "class [$master getType], not BLOCK" }

# ---------------------------------------------------------------- pins
set directions {input INPUT output OUTPUT inout INOUT}
set die       [list 0 0 $width $height]
set sides     [dict create]
set supply    [dict create]
set pin_boxes [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  if {![dict exists $ports $name]} {
    fail "pin $name is no port of the netlist"
    continue
  }
  set expected [dict get $directions [dict get $ports $name]]
  if {[$mterm getIoType] ne $expected} {
    fail "pin $name is [$mterm getIoType], the netlist's port is $expected"
  }
  set layers {}
  set touches {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set rect [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                     [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      dict lappend pin_boxes $layer $rect
      lappend layers $layer
      lassign $rect x0 y0 x1 y1
      if {$y0 <= 0}       { lappend touches S }
      if {$y1 >= $height} { lappend touches N }
      if {$x0 <= 0}       { lappend touches W }
      if {$x1 >= $width}  { lappend touches E }
    }
  }
  set layers  [lsort -unique $layers]
  set touches [lsort -unique $touches]
  if {$type in {POWER GROUND}} {
    dict set supply $name [list $type $layers]
    continue
  }
  if {[llength $layers] == 0} { fail "pin $name has no shape" }
  foreach layer $layers {
    if {$layer ni {met1 met2 met3 met4}} { fail "signal pin $name on $layer" }
  }
  if {[llength $touches] != 1} {
    fail "signal pin $name touches the sides {$touches}"
    continue
  }
  dict incr sides "[lindex $touches 0] [lindex $layers 0]"
}

foreach name [dict keys $ports] {
  if {[$master findMTerm $name] eq "NULL"} { fail "port $name of the netlist has no pin" }
}
puts "check lef: [dict size $ports] netlist ports, [llength [$master getMTerms]] pins"
foreach key [lsort [dict keys $sides]] {
  puts [format "check lef: signal pins on side %s, %s: %d" {*}$key [dict get $sides $key]]
}

# The supply pins are the met5 straps shared with the SoC.
foreach {name type} {VDD POWER VSS GROUND} {
  if {![dict exists $supply $name]} {
    fail "no supply pin $name"
    continue
  }
  lassign [dict get $supply $name] found layers
  if {$found ne $type || $layers ne "met5"} {
    fail "supply pin $name is $found on {$layers}, not $type on met5"
  }
  puts "check lef: supply pin $name, $found, on $layers"
}

# ---------------------------------------------------------------- obstructions
set obstructions [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict lappend obstructions $layer [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                         [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# met1 to met4 must be blocked over the whole core.
set file [open $::env(VIEWS_OUTLINE)]
set core [lrange [lsearch -inline -index 0 [split [read $file] \n] core] 1 end]
close $file
if {[llength $core] != 4} { fail "no core area in $::env(VIEWS_OUTLINE)" }
foreach layer {met1 met2 met3 met4} {
  set open [list $core]
  if {[dict exists $obstructions $layer]} {
    foreach rect [dict get $obstructions $layer] { set open [subtract $open $rect] }
  }
  if {[llength $open] > 0} {
    fail "$layer is not obstructed over the core, for example at {[lindex $open 0]}"
  } else {
    puts "check lef: $layer obstructed over the core"
  }
}

# met5 must be blocked everywhere but at its pins, and never over one.
set met5_pins [expr {[dict exists $pin_boxes met5] ? [dict get $pin_boxes met5] : {}}]
set open [list $die]
set rects [expr {[dict exists $obstructions met5] ? [dict get $obstructions met5] : {}}]
foreach rect $rects { set open [subtract $open $rect] }
set free 0.0
foreach rect $open {
  lassign $rect x0 y0 x1 y1
  set inside 0
  foreach pin $met5_pins {
    lassign $pin px0 py0 px1 py1
    if {$y0 >= $py0 - 2.0 && $y1 <= $py1 + 2.0 && $x0 >= $px0 - 2.0 && $x1 <= $px1 + 2.0} { set inside 1; break }
  }
  if {!$inside} {
    fail "met5 is open away from the pins at {$rect}"
    break
  }
  set free [expr {$free + ($x1 - $x0) * ($y1 - $y0)}]
}
foreach rect $rects {
  foreach pin $met5_pins {
    if {[overlaps $rect $pin]} { fail "met5 obstruction {$rect} covers a pin at {$pin}"; break }
  }
}
puts [format "check lef: met5 obstructed but at %d pin shapes, %.1f%% of the die open" \
  [llength $met5_pins] [expr {100.0 * $free / ($width * $height)}]]

# ---------------------------------------------------------------- verdict
if {$failures > 0} {
  puts "check lef: FAIL, $failures problems"
  exit 1
}
puts "check lef: PASS"
