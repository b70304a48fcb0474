# ============================================================================
# cts_stem.tcl
# Branching stem trees from the clock gates to leaf groups
# ============================================================================

source [file join [file dirname [info script]] cell_padding.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]

# ---------------------------------------------------------------- settings
# A stem net may carry at most stem_net_pf with the placement estimate of
# clock wire (wire_rc.tcl), so the stems keep their delay on routed wires.
# Leaf groups are what the tree builder gets, one or two levels deep.
set ::stem_group_sinks $::env(ZGW_STEM_GROUP_SINKS)
set ::stem_group_um    $::env(ZGW_STEM_GROUP_UM)
set ::stem_gap_um      [expr {[info exists ::env(ZGW_STEM_GAP_UM)] ? $::env(ZGW_STEM_GAP_UM) : $::stem_group_um}]
set ::stem_net_pf      $::env(ZGW_STEM_NET_PF)
set ::stem_master      sky130_fd_sc_hd__$::env(ZGW_STEM_CELL)
set ::stem_branch_master sky130_fd_sc_hd__$::env(ZGW_STEM_BRANCH_CELL)
set ::stem_root_master sky130_fd_sc_hd__buf_16
set ::stem_wire_pf_um  1.84e-4
set ::stem_inverting   [string match *inv* $::stem_master]

set ::stem_block [ord::get_db_block]
set ::stem_dbu   [$::stem_block getDbUnitsPerMicron]
set ::stem_site  [[lindex [$::stem_block getRows] 0] getSite]
set ::stem_core  [$::stem_block getCoreArea]

proc input_pf {master} {
  set pf 0.0
  foreach pin [get_lib_pins */$master/A] {
    set pf [expr {max($pf, [get_property $pin capacitance])}]
  }
  if {$pf <= 0} { error "cts_stem: no input capacitance for $master" }
  return $pf
}
set ::stem_input_pf [input_pf $::stem_master]
set ::stem_root_pf  [input_pf $::stem_root_master]
set ::stem_branch_pf [input_pf $::stem_branch_master]
set ::stem_branch_inverting [string match *inv* $::stem_branch_master]
set ::stem_merge_um $::env(ZGW_STEM_MERGE_UM)

# A group of at most direct_sinks whose net stays within direct_pf is
# driven by its root alone, which keeps its slew within 150 ps at the
# typical corner. The tree builder put two levels of clkbuf_16 even above
# three sinks, 0.67 ns from root to sinks against about 0.3 ns for the
# root alone, so a group of up to twice direct_sinks is split further
# into such groups.
set ::stem_direct_sinks  $::env(ZGW_STEM_DIRECT_SINKS)
set ::stem_direct_pf     0.10
set ::stem_sink_pf       0.0025
set ::stem_steiner_share 0.7

# Longest wire of a stem net with one stem load, in um
set ::stem_single_um [expr {($::stem_net_pf - $::stem_input_pf) / $::stem_wire_pf_um}]
puts [format "cts_stem: %s, stem wire up to %.0f um" $::stem_master $::stem_single_um]

# ---------------------------------------------------------------- geometry
set ::stem_macros {}
foreach inst [$::stem_block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend ::stem_macros [$inst getBBox] }
}

# Nearest point outside every macro halo and inside the core, in DBU
proc free_point {x y} {
  set halo [expr {12 * $::stem_dbu}]
  set core $::stem_core
  foreach box $::stem_macros {
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    foreach move [lsort -integer -index 0 $moves] {
      lassign $move distance mx my
      if {$mx > [$core xMin] && $mx < [$core xMax] && $my > [$core yMin] && $my < [$core yMax]} {
        set x $mx
        set y $my
        break
      }
    }
  }
  set x [expr {min(max($x, [$core xMin] + 2 * $::stem_dbu), [$core xMax] - 20 * $::stem_dbu)}]
  set y [expr {min(max($y, [$core yMin] + 2 * $::stem_dbu), [$core yMax] - 4 * $::stem_dbu)}]
  return [list $x $y]
}

# ---------------------------------------------------------------- paths round macros
# A stem runs on the straight line between its ends unless that line
# crosses a macro's halo; then it runs round the macro by the two corners
# of the side that gives the shorter path, so that its repeaters stand
# where its wire will go. Until R21's flow the repeaters stood on the
# straight line, free_point pushed those inside a macro to its nearest
# edge, and the stretch between two of them crossed the macro: R20b had 8
# such stretches of 444 to 636 um over SRAM banks 0 to 3, each routed
# round the bank (clk_egress_branch_11_repeat_1 drove 0.350 pF at ss,
# against 0.15 pF planned), and four of the eight groups that ended over
# the window's late bound lay below them.
# The boxes are 1 um inside free_point's halo, so that a cell that it has
# placed at the halo's edge stands outside them, and a path's corners
# stand 1 um outside them, on that edge.
set ::stem_path_boxes {}
foreach box $::stem_macros {
  set halo [expr {11 * $::stem_dbu}]
  lappend ::stem_path_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# Whether the segment from (ax, ay) to (bx, by) enters the box's inside
# (Liang-Barsky clipping)
proc segment_crosses {ax ay bx by box} {
  lassign $box x0 y0 x1 y1
  set t0 0.0
  set t1 1.0
  set dx [expr {$bx - $ax}]
  set dy [expr {$by - $ay}]
  foreach {p q} [list [expr {-$dx}] [expr {$ax - $x0}] $dx [expr {$x1 - $ax}] \
                      [expr {-$dy}] [expr {$ay - $y0}] $dy [expr {$y1 - $ay}]] {
    if {$p == 0} {
      if {$q <= 0} { return 0 }
      continue
    }
    set r [expr {double($q) / $p}]
    if {$p < 0} {
      if {$r >= $t1} { return 0 }
      if {$r > $t0} { set t0 $r }
    } else {
      if {$r <= $t0} { return 0 }
      if {$r < $t1} { set t1 $r }
    }
  }
  return [expr {$t1 - $t0 > 1e-6}]
}

proc path_um {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + [manhattan_um {*}$a {*}$b]}]
  }
  return $length
}

# Points of the path from (x0, y0) to (x1, y1), in DBU
proc stem_path {x0 y0 x1 y1} {
  set core $::stem_core
  set points [list [list $x0 $y0] [list $x1 $y1]]
  for {set round 0} {$round < 8} {incr round} {
    set changed 0
    set out [list [lindex $points 0]]
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
      set hit ""
      foreach box $::stem_path_boxes {
        if {[segment_crosses {*}$a {*}$b $box]} { set hit $box; break }
      }
      if {$hit eq ""} { lappend out $b; continue }
      lassign $hit bx0 by0 bx1 by1
      set bx0 [expr {$bx0 - $::stem_dbu}]
      set by0 [expr {$by0 - $::stem_dbu}]
      set bx1 [expr {$bx1 + $::stem_dbu}]
      set by1 [expr {$by1 + $::stem_dbu}]
      # Round one corner, or two corners of one side; a candidate whose
      # legs still cross this box, or with a corner outside the core, is
      # not taken.
      set corners [list [list $bx0 $by0] [list $bx1 $by0] [list $bx1 $by1] [list $bx0 $by1]]
      set candidates {}
      foreach c $corners { lappend candidates [list $c] }
      foreach k {0 1 2 3} {
        set c0 [lindex $corners $k]
        set c1 [lindex $corners [expr {($k + 1) % 4}]]
        lappend candidates [list $c0 $c1] [list $c1 $c0]
      }
      set best ""
      set best_um 0
      foreach via $candidates {
        set ok 1
        foreach c $via {
          lassign $c cx cy
          if {$cx <= [$core xMin] || $cx >= [$core xMax] || $cy <= [$core yMin] || $cy >= [$core yMax]} { set ok 0 }
        }
        set legs [concat [list $a] $via [list $b]]
        foreach p [lrange $legs 0 end-1] q [lrange $legs 1 end] {
          if {[segment_crosses {*}$p {*}$q $hit]} { set ok 0 }
        }
        if {!$ok} continue
        set um [path_um $legs]
        if {$best eq "" || $um < $best_um} { set best $via; set best_um $um }
      }
      if {$best eq ""} { lappend out $b; continue }
      lappend out {*}$best $b
      set changed 1
    }
    set points $out
    if {!$changed} break
  }
  return $points
}

proc manhattan_um {x0 y0 x1 y1} {
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::stem_dbu)}]
}

proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {round($sum_x / [llength $items])}] [expr {round($sum_y / [llength $items])}]]
}

# Estimated load of a net from (x, y) to every item: 2.5 fF a sink and a
# Steiner tree of about 0.7 of the star length
proc direct_pf {items x y} {
  set star 0.0
  foreach item $items {
    set star [expr {$star + [manhattan_um $x $y [lindex $item 1] [lindex $item 2]]}]
  }
  return [expr {[llength $items] * $::stem_sink_pf + $::stem_steiner_share * $star * $::stem_wire_pf_um}]
}

# ---------------------------------------------------------------- bisection
# items are {iterm x y}. A tree is {leaf items x y direct}, with the point
# where its root goes (the sink nearest its centroid) and whether the root
# drives the sinks itself, or {branch tree tree x y}, with the centroid of
# its sinks.
proc bisect {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::stem_dbu)}]
  set dy [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::stem_dbu)}]
  lassign [centroid $items] cx cy
  set best ""
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set point [free_point [lindex $item 1] [lindex $item 2]]
    }
  }
  set direct [expr {[llength $items] <= $::stem_direct_sinks && [direct_pf $items {*}$point] <= $::stem_direct_pf}]
  if {$direct || [llength $items] == 1
      || [llength $items] <= $::stem_group_sinks && max($dx, $dy) <= $::stem_group_um
         && [llength $items] > 2 * $::stem_direct_sinks} {
    return [list leaf $items {*}$point $direct]
  }
  # Split at the median, or at the widest gap where one is wider than a
  # group, so that scattered sinks split into their clusters first
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  set widest 0
  for {set k 1} {$k < [llength $sorted]} {incr k} {
    set gap [expr {[lindex $sorted $k $axis] - [lindex $sorted [expr {$k - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $k
    }
  }
  if {$widest > $::stem_gap_um * $::stem_dbu} { set half $cut }
  lassign [centroid $items] cx cy
  return [list branch [bisect [lrange $sorted 0 [expr {$half - 1}]]] [bisect [lrange $sorted $half end]] $cx $cy]
}

proc tree_centroid {tree} {
  if {[lindex $tree 0] eq "leaf"} { return [centroid [lindex $tree 1]] }
  return [lrange $tree 3 4]
}

# Load items of a net, located at their pins (an SRAM's clock pin lies far
# from the macro's origin), except instances matched by skip
proc load_items {net {skip {}}} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {$skip ne "" && [regexp $skip [[$iterm getInst] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    lappend items [list $iterm $x $y]
  }
  return $items
}

# ---------------------------------------------------------------- cells
# A new cell at (x, y) in DBU on the site grid, driven by net_in, with its
# own output net. Written in odb, because insert_buffer takes no inverter.
proc stem_cell {master name net_in net_out x y} {
  lassign [free_point $x $y] x y
  set core  $::stem_core
  set x [expr {[$core xMin] + round(($x - [$core xMin]) / double([$::stem_site getWidth])) * [$::stem_site getWidth]}]
  set y [expr {[$core yMin] + round(($y - [$core yMin]) / double([$::stem_site getHeight])) * [$::stem_site getHeight]}]
  set cell [odb::dbInst_create $::stem_block [[ord::get_db] findMaster $master] $name]
  set net  [odb::dbNet_create $::stem_block $net_out]
  $net setSigType CLOCK
  [$cell findITerm A] connect $net_in
  [$cell findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  # The flow clones every clock inverter to the loads it drives
  # (repair_clock_inverters) unless it is dont_touch, which moved each
  # stem inverter one stretch down its stem in the first trial.
  if {[string match *inv* $master]} { $cell setDoNotTouch 1 }
  incr ::stem_count($master)
  return [list $cell $net $x $y]
}

# Distances in um from a stem's start at which repeaters stand. The first
# stretch is at most first_um, every later one at most stem_single_um.
# With extra, one more stands halfway along the last stretch, which evens
# the inversions on the way to a group root.
proc repeater_marks {length first_um extra} {
  set marks {}
  if {$length > $first_um} {
    set rest [expr {$length - $first_um}]
    set stretches [expr {int(ceil($rest / $::stem_single_um))}]
    lappend marks $first_um
    for {set k 1} {$k < $stretches} {incr k} {
      lappend marks [expr {$first_um + $k * $rest / $stretches}]
    }
  }
  if {$extra} {
    set last [expr {[llength $marks] ? [lindex $marks end] : 0.0}]
    lappend marks [expr {($last + $length) / 2}]
  }
  return $marks
}

# Repeaters at marks along a path (stem_path). Returns the net at the far
# end.
proc stem_repeaters {net name path marks} {
  set k 0
  foreach mark $marks {
    set x [lindex $path end 0]
    set y [lindex $path end 1]
    set walked 0.0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
      set stretch [manhattan_um {*}$a {*}$b]
      if {$walked + $stretch >= $mark && $stretch > 0} {
        set fraction [expr {($mark - $walked) / $stretch}]
        set x [expr {round([lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0]))}]
        set y [expr {round([lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1]))}]
        break
      }
      set walked [expr {$walked + $stretch}]
    }
    incr k
    lassign [stem_cell $::stem_master ${name}_repeat_$k $net ${name}_repeat_${k}_net $x $y] cell net
  }
  return $net
}

# ---------------------------------------------------------------- stem tree
# Where the cell of a subtree stands when driven from (x, y): a group root
# at its own point, a branch at the point of its halves' centroid box
# nearest the driver, so that the stems to both halves share the way
# there. A branch at the point of the box around all its group roots
# keeps every stem as short as the Manhattan distance but branches near
# the base, which put the latest group roots 0.26 to 0.35 ns later.
proc subtree_point {tree x y} {
  if {[lindex $tree 0] eq "leaf"} { return [lrange $tree 2 3] }
  lassign [tree_centroid [lindex $tree 1]] x1 y1
  lassign [tree_centroid [lindex $tree 2]] x2 y2
  return [free_point [expr {min(max($x, min($x1, $x2)), max($x1, $x2))}] \
                     [expr {min(max($y, min($y1, $y2)), max($y1, $y2))}]]
}

# Input capacitance that a subtree puts on its driver's net at (x, y): its
# own cell's, or a repeater's beyond reach um
proc subtree_pf {tree x y reach} {
  lassign [subtree_point $tree $x $y] cx cy
  if {[manhattan_um $x $y $cx $cy] > $reach} { return $::stem_input_pf }
  return [expr {[lindex $tree 0] eq "leaf" ? $::stem_root_pf : $::stem_branch_pf}]
}

# Wire each load of a branch net may take, in um, so that the net stays
# within stem_net_pf
proc branch_share {loads x y} {
  set reach $::stem_merge_um
  foreach pass {1 2} {
    set pins [tcl::mathop::+ {*}[lmap load $loads {subtree_pf $load $x $y $reach}]]
    set reach [expr {max(20.0, ($::stem_net_pf - $pins) / $::stem_wire_pf_um / [llength $loads])}]
  }
  return $reach
}

# The subtrees that one branch cell at (x, y) drives. A half whose own
# branch would stand within stem_merge_um is replaced by its halves while
# the net stays within stem_net_pf, so that bisection levels that fall on
# one spot share one stage.
proc branch_loads {tree x y} {
  set loads [list [lindex $tree 1] [lindex $tree 2]]
  set changed 1
  while {$changed} {
    set changed 0
    foreach load $loads {
      if {[lindex $load 0] ne "branch"} continue
      if {[manhattan_um $x $y {*}[subtree_point $load $x $y]] > $::stem_merge_um} continue
      set trial [concat [lsearch -all -inline -not -exact $loads $load] [list [lindex $load 1] [lindex $load 2]]]
      set wire 0.0
      set pins 0.0
      foreach item $trial {
        set wire [expr {$wire + min($::stem_merge_um, [manhattan_um $x $y {*}[subtree_point $item $x $y]])}]
        set pins [expr {$pins + [subtree_pf $item $x $y $::stem_merge_um]}]
      }
      if {$pins + $wire * $::stem_wire_pf_um > $::stem_net_pf} continue
      set loads $trial
      set changed 1
      break
    }
  }
  return $loads
}

# Builds the tree below net, whose driver stands at (x, y) after
# inversions inverting stages. first_um is the wire that the driver's net
# leaves for this subtree.
proc stem_build {tree net name x y inversions first_um} {
  lassign [subtree_point $tree $x $y] cx cy
  set path [stem_path $x $y $cx $cy]
  set length [path_um $path]
  if {[llength $path] > 2} { incr ::stem_detours }
  if {[lindex $tree 0] eq "leaf"} {
    set items [lindex $tree 1]
    set index $::stem_group($name)
    incr ::stem_group($name)
    set root ${name}_root_$index
    set marks [repeater_marks $length $first_um 0]
    if {$::stem_inverting && ($inversions + [llength $marks]) % 2} {
      set marks [repeater_marks $length $first_um 1]
    }
    set far_net [stem_repeaters $net $root $path $marks]
    lassign [stem_cell $::stem_root_master $root $far_net ${name}_tree_$index $cx $cy] cell tree_net
    foreach item $items {
      [lindex $item 0] connect $tree_net
    }
    lappend ::stem_tree_nets [list ${name}_tree_$index [lindex $tree 4]]
    lappend ::stem_groups [list $root [llength $items] [expr {$inversions + [llength $marks]}] \
      [manhattan_um $::stem_origin_x $::stem_origin_y $cx $cy]]
    return
  }

  set branch ${name}_branch_[incr ::stem_branch($name)]
  set marks [repeater_marks $length $first_um 0]
  set far_net [stem_repeaters $net $branch $path $marks]
  lassign [stem_cell $::stem_branch_master $branch $far_net ${branch}_net $cx $cy] cell branch_net
  incr inversions [expr {[llength $marks] + $::stem_branch_inverting}]
  set loads [branch_loads $tree $cx $cy]
  set share [branch_share $loads $cx $cy]
  foreach load $loads {
    stem_build $load $branch_net $name $cx $cy $inversions $share
  }
}

# The stem tree of every load of net (except those matched by skip),
# from a base cell at (x, y) in DBU
proc stem_tree {net name x y {skip {}}} {
  set items [load_items $net $skip]
  if {![llength $items]} { error "cts_stem: $name has no loads" }
  set tree [bisect $items]
  set ::stem_group($name) 0
  set ::stem_branch($name) 0
  set ::stem_origin_x $x
  set ::stem_origin_y $y
  foreach item $items { [lindex $item 0] disconnect }
  lassign [stem_cell $::stem_master ${name}_base $net ${name}_base_net $x $y] base base_net
  stem_build $tree $base_net $name $x $y $::stem_inverting $::stem_single_um
  puts [format "cts_stem: %-16s %6d sinks in %3d groups" $name [llength $items] $::stem_group($name)]
}

# ---------------------------------------------------------------- trunk
set block     $::stem_block
set dbu       $::stem_dbu
set core_x    [$::stem_core xMin]
set core_y    [$::stem_core yMin]
set row_pitch [$::stem_site getHeight]
set site_step [$::stem_site getWidth]
set ::stem_tree_nets {}
set ::stem_groups    {}
set ::stem_detours   0
array unset ::stem_count
array unset ::stem_branch

proc pin_x {clock} {
  set box [lindex [[lindex [[$::stem_block findBTerm $clock] getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set root_x [pin_x core_clk]

# One clkbuf_16 beside the pin drives the five gates and the always-on
# base. Driven from the port itself, the gates' clock pins read 201 ps of
# slew at the typical corner in run R15, against 150 ps.
set clock_net [[$block findBTerm core_clk] getNet]
set trunk_loads [load_items $clock_net]
foreach item $trunk_loads { [lindex $item 0] disconnect }
lassign [stem_cell sky130_fd_sc_hd__clkbuf_16 clk_trunk $clock_net clk_trunk_net \
           $root_x [expr {$core_y + $row_pitch}]] trunk trunk_net
foreach item $trunk_loads { [lindex $item 0] connect $trunk_net }

# ---------------------------------------------------------------- regional gates
# Each gate sits a few rows above the core_clk pin, so the idle trunk is
# one short net, and its stem tree starts beside it. They are FIRM because
# the tree builder otherwise moves a clock gate to the middle of its
# sinks. The enable flops stay beside the units that also read them as
# clock enables (run R9).
set gate_offset_um {ingress -64 context -32 verify 0 host 32 egress 64}
dict for {region offset} $gate_offset_um {
  set gate [$block findInst u_clock_control.u_gate_$region.u_cell]
  if {$gate eq "NULL"} { error "cts_stem: regional gate of $region not found" }
  set x [expr {$core_x + round(($root_x + $offset * $dbu - $core_x) / $site_step) * $site_step}]
  $gate setLocation $x [expr {$core_y + 3 * $row_pitch}]
  $gate setPlacementStatus FIRM
  set branch_net [[$gate findITerm GCLK] getNet]
  if {[$branch_net getName] ne "gclk_$region"} {
    $branch_net rename gclk_$region
  }
  stem_tree $branch_net clk_$region $x [expr {$core_y + 6 * $row_pitch}]
}

# ---------------------------------------------------------------- always-on branch
stem_tree $trunk_net clk_always_on [expr {$root_x - 16 * $dbu}] [expr {$core_y + 2 * $row_pitch}] \
  {^u_clock_control\.u_gate_\w+\.u_cell$|^clk_\w+_base$}

# ---------------------------------------------------------------- other clocks
foreach clock {can_clk hclk} {
  set box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
  set south [expr {[$box yMin] < $core_y}]
  set y [expr {$south ? $core_y + $row_pitch : [$::stem_core yMax] - 2 * $row_pitch}]
  stem_tree [[$block findBTerm $clock] getNet] $clock [pin_x $clock] $y
}

global_connect

# ---------------------------------------------------------------- summary
puts "cts_stem: $::stem_detours stems run round a macro"
foreach master [lsort [array names ::stem_count]] {
  puts [format "cts_stem: %-30s %5d cells" $master $::stem_count($master)]
}
foreach group $::stem_groups {
  puts [format "cts_stem: group %-24s %5d sinks, %2d inversions, %6.0f um from its base" {*}$group]
}

# ---------------------------------------------------------------- tree roots
# Every group root that does not drive its sinks itself, and every clock
# gate below a group root, gets its own tree. An empty list would let the
# tree builder take the whole clock from its port again.
set tree_nets {}
foreach group $::stem_tree_nets {
  lassign $group root direct
  lappend tree_nets {*}[lrange [clock_tree_nets [$block findNet $root]] $direct end]
}
if {![llength $tree_nets]} { error "cts_stem: no net for the tree builder" }
puts "cts_stem: [llength $tree_nets] clock nets get a tree"

# -no_insertion_delay: without it the tree builder put a buffer of 0.5 ns
# at the slow corner above each register tree to match the SRAMs' own
# insertion delay, which the window counts to the SRAM clock pin.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                          -sink_clustering_size $::env(ZGW_STEM_LEAF_SINKS) \
                          -sink_clustering_max_diameter $::env(ZGW_STEM_LEAF_UM) \
                          -buf_list [lmap cell $::env(ZGW_STEM_LEAF_CELLS) {string cat sky130_fd_sc_hd__ $cell}] \
                          -apply_ndr none -clk_nets [join $tree_nets]]
