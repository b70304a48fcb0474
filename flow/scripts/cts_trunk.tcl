# ============================================================================
# cts_trunk.tcl
# core_clk trunk, regional gates and tree roots
# ============================================================================

source [file join [file dirname [info script]] cell_padding.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]

set block [ord::get_db_block]

# ---------------------------------------------------------------- branch groups
# A region's sinks are split by recursive bisection across the longer side
# of their bounding box until a group has at most group_sinks sinks and
# spans at most group_span_um. Each group gets its own root buffer beside
# the gate and its own tree. In the trial tree of run R9, one tree for the
# 5,300 context sinks took six buffer levels below its root and put sinks
# at 4.2 ns, against the 3.62 ns nominal ceiling.
set ::group_sinks   $::env(ZGW_CLOCK_GROUP_SINKS)
set ::group_span_um $::env(ZGW_CLOCK_GROUP_SPAN_UM)
set ::group_least   40

# items are {payload x y}; returns a list of item lists
proc bisect_groups {items} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set dy [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set span [expr {max($dx, $dy)}]
  if {[llength $items] <= $::group_sinks && $span <= $::group_span_um
      || [llength $items] < $::group_least && $span <= 2 * $::group_span_um || [llength $items] < 8} {
    return [list $items]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_groups [lrange $sorted 0 [expr {$half - 1}]]] \
                 [bisect_groups [lrange $sorted $half end]]]
}

# Sink items {sta_pin x y} of the loads on a net, except those matched by skip
proc load_items {net {skip {}}} {
  set items {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {$skip ne "" && [regexp $skip [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend items [list [sta::find_pin [$iterm getName]] $x $y]
  }
  return $items
}

# A point clear of every macro and inside the core, in DBU. Stem
# repeaters that fall on a macro move to the nearest side of its halo.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend ::macro_boxes [$inst getBBox] }
}
proc free_point {x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set halo  [expr {12 * $dbu}]
  set core  [$block getCoreArea]
  foreach box $::macro_boxes {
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
  set x [expr {min(max($x, [$core xMin] + 2 * $dbu), [$core xMax] - 20 * $dbu)}]
  set y [expr {min(max($y, [$core yMin] + 2 * $dbu), [$core yMax] - 4 * $dbu)}]
  return [list $x $y]
}

# Insert one stem cell in front of every load of a net, at (x, y) in DBU
# on the site grid, and return the instance. Written in odb, because
# insert_buffer takes no inverter.
proc stem_cell {net_name loads master name net_out x y {status FIRM}} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  set x [expr {[$core xMin] + round(($x - [$core xMin]) / double([$site getWidth])) * [$site getWidth]}]
  set y [expr {[$core yMin] + round(($y - [$core yMin]) / double([$site getHeight])) * [$site getHeight]}]
  set net_in [$block findNet $net_name]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net  [odb::dbNet_create $block $net_out]
  $net setSigType CLOCK
  foreach pin $loads {
    set iterm [sta::sta_to_db_pin $pin]
    $iterm disconnect
    $iterm connect $net
  }
  [$cell findITerm A] connect $net_in
  [$cell findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus $status
  return $cell
}

# ---------------------------------------------------------------- stems
# Each branch group gets a root clkbuf_16 beside its branch driver, where
# the padding goes, then a stem of clkinv_16 pairs at most stem_um apart
# and a hub buf_16 at the sink nearest the group's centroid, whose net the
# tree builder takes. Unbuffered stems of run R15 loaded
# their roots with 0.5 pF and read 1.0 ns of spread. Inverters, because a
# clkbuf_16 stage of 400 um takes about 0.32 ns at the slow corner against
# 0.18 ns for a clkinv_16 one, and sinks lie up to 3.3 mm from the
# core_clk pin.
set ::stem_um      $::env(ZGW_CLOCK_STEM_UM)
set ::column_roots 8

proc group_roots {net name x y {skip {}} {split 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set items [load_items $net $skip]
  set groups [expr {$split ? [bisect_groups $items] : [list $items]}]
  set pitch [[[lindex [$block getRows] 0] getSite] getHeight]
  set nets {}
  set index 0
  foreach group $groups {
    set suffix [expr {[llength $groups] > 1 ? "_$index" : ""}]
    set loads  [lmap item $group {lindex $item 0}]

    # Stem end at the sink nearest the centroid
    set sum_x 0
    set sum_y 0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set cx [expr {$sum_x / [llength $group]}]
    set cy [expr {$sum_y / [llength $group]}]
    set best ""
    foreach item $group {
      set d [expr {abs([lindex $item 1] - $cx) + abs([lindex $item 2] - $cy)}]
      if {$best eq "" || $d < $best} {
        set best $d
        set hx [lindex $item 1]
        set hy [lindex $item 2]
      }
    }
    lassign [free_point $hx $hy] hx hy

    # Root beside its fan-out buffer
    set y_i [expr {$y + 2 * ($index % $::column_roots + 1) * $pitch}]
    set x_i [expr {$x + ($index / $::column_roots) * 12 * $dbu}]
    stem_cell [$net getName] $loads sky130_fd_sc_hd__clkbuf_16 ${name}_root$suffix \
      ${name}_stem${suffix}_0 $x_i $y_i
    set stem_net ${name}_stem${suffix}_0

    # Inverter pairs along the line from the root toward the centroid
    set length [expr {(abs($hx - $x_i) + abs($hy - $y_i)) / double($dbu)}]
    set inverters [expr {int(ceil($length / $::stem_um)) - 1}]
    if {$inverters % 2} {
      set inverters [expr {$length / $inverters <= 1.1 * $::stem_um ? $inverters - 1 : $inverters + 1}]
    }
    for {set k 1} {$k <= $inverters} {incr k} {
      set fraction [expr {double($k) / ($inverters + 1)}]
      lassign [free_point [expr {round($x_i + $fraction * ($hx - $x_i))}] \
                          [expr {round($y_i + $fraction * ($hy - $y_i))}]] sx sy
      stem_cell $stem_net $loads sky130_fd_sc_hd__clkinv_16 ${name}_stem${suffix}_cell_$k \
        ${name}_stem${suffix}_$k $sx $sy PLACED
      set stem_net ${name}_stem${suffix}_$k
    }

    # Hub. The tree builder takes no net driven by an inverter (CTS-0056).
    stem_cell $stem_net $loads sky130_fd_sc_hd__buf_16 ${name}_hub$suffix ${name}_tree$suffix $hx $hy PLACED

    lappend nets ${name}_tree$suffix
    puts [format "cts_trunk: %-24s %5d sinks, stem %6.0f um, %d inverters" ${name}_root$suffix \
      [llength $group] $length $inverters]
    incr index
  }

  # Fan-out buffers, one for every column of roots, at its foot, where a
  # driver has more than one column. The context gate drove 36 roots
  # directly in a trial on run R15's placement and put them at 2.7 ns
  # instead of about 1.1 ns.
  set roots {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {_root(_\d+)?$} [[$iterm getInst] getName]]} {
      lappend roots $iterm
    }
  }
  if {[llength $roots] <= $::column_roots} { return $nets }
  set roots [lmap pair [lsort -dictionary -index 0 [lmap iterm $roots {list [[$iterm getInst] getName] $iterm}]] {
    lindex $pair 1
  }]
  for {set column 0} {$column * $::column_roots < [llength $roots]} {incr column} {
    set members [lrange $roots [expr {$column * $::column_roots}] [expr {($column + 1) * $::column_roots - 1}]]
    stem_cell [$net getName] [lmap iterm $members {sta::find_pin [$iterm getName]}] \
      sky130_fd_sc_hd__clkbuf_16 ${name}_fanout_$column ${name}_fanout_net_$column \
      [expr {$x + $column * 12 * $dbu}] $y
  }
  return $nets
}
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- trunk root
set pin_box   [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set root_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core_x    [[$block getCoreArea] xMin]
set core_y    [[$block getCoreArea] yMin]
set site      [[lindex [$block getRows] 0] getSite]
set row_pitch [$site getHeight]
set site_step [$site getWidth]

# ---------------------------------------------------------------- trunk buffer
# One clkbuf_16 beside the pin drives the five gates and the always-on
# roots. Driven from the port itself, the gates' clock pins read 201 ps of
# slew at the typical corner in run R15, against 150 ps.
set clock_net [[$block findBTerm core_clk] getNet]
set trunk_loads {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isOutputSignal]} { lappend trunk_loads [sta::find_pin [$iterm getName]] }
}
set trunk_x [expr {$core_x + round(($root_x - $core_x) / $site_step) * $site_step}]
stem_cell [$clock_net getName] $trunk_loads sky130_fd_sc_hd__clkbuf_16 clk_trunk clk_trunk_net \
  $trunk_x [expr {$core_y + $row_pitch}]

# ---------------------------------------------------------------- regional gates
# Each gate sits a few rows above the core_clk pin, so the idle trunk is
# one short net. West to east in floorplan order. They are FIRM because
# the tree builder otherwise moves a clock gate to the middle of its
# sinks. The enable flops stay where placement put them, beside the units
# that also read them as clock enables: moved beside the gates, they cost
# those paths 1.5 ns of wire (run R9), while the gate's own enable path
# keeps about 7 ns.
# Regions stand side by side west to east from 150 um west of the pin,
# each as wide as its columns of roots, 12 um apart.
set ::branch_nets [dict create]
set ::other_nets  [dict create]
set cursor [expr {$root_x - 150 * $dbu}]
foreach region {ingress context verify host egress} {
  set gate [$block findInst u_clock_control.u_gate_$region.u_cell]
  if {$gate eq "NULL"} {
    error "regional gate of $region not found"
  }
  set x [expr {$core_x + round(($cursor - $core_x) / $site_step) * $site_step}]
  $gate setLocation $x [expr {$core_y + 3 * $row_pitch}]
  $gate setPlacementStatus FIRM

  # Plain names for the branch roots, so that -clk_nets can list them
  set branch_net [[$gate findITerm GCLK] getNet]
  if {[$branch_net getName] ne "gclk_$region"} {
    $branch_net rename gclk_$region
  }
  set nets [group_roots $branch_net clk_$region $x [expr {$core_y + 7 * $row_pitch}]]
  dict set ::branch_nets $region $nets
  set cursor [expr {$cursor + (int(ceil([llength $nets] / double($::column_roots))) * 12 + 14) * $dbu}]
}

# ---------------------------------------------------------------- always-on branch
# Everything on core_clk except the five gates hangs on the trunk buffer
# through the always-on groups, whose roots stand east of the egress ones.
set always_on_nets [group_roots [$block findNet clk_trunk_net] clk_always_on \
  [expr {$core_x + round(($cursor - $core_x) / $site_step) * $site_step}] [expr {$core_y + 7 * $row_pitch}] \
  {^u_clock_control\.u_gate_\w+\.u_cell$} 1]

# ---------------------------------------------------------------- other clocks
# The port's own driver would otherwise drive the stem to the tree's first
# buffer, which put can_clk at 3.9 ns. The can_clk sinks are split like a
# region's: under one root, a single tree branch ran 1.7 mm unbuffered and
# put can_clk at 3.19 ns late (run R9).
foreach clock {can_clk hclk} {
  set pin_box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
  set x [expr {$core_x + round((([$pin_box xMin] + [$pin_box xMax]) / 2 - $core_x) / $site_step) * $site_step}]
  set south [expr {[$pin_box yMin] < $core_y}]
  set y [expr {$south ? $core_y + $row_pitch : [[$block getCoreArea] yMax] - 2 * $row_pitch}]
  dict set ::other_nets $clock [group_roots [[$block findBTerm $clock] getNet] $clock $x $y {} \
                                  [expr {$clock eq "can_clk"}]]
}

global_connect

# ---------------------------------------------------------------- tree roots
# Every group root and every leaf gate below it gets its own tree. The
# core_clk net itself is left out, so the trunk stays as placed.
set tree_nets {}
foreach root [concat $always_on_nets {*}[dict values $::branch_nets] {*}[dict values $::other_nets]] {
  lappend tree_nets {*}[clock_tree_nets [$block findNet $root]]
}
puts "cts_trunk: [llength $tree_nets] clock nets get a tree"

# -no_insertion_delay: without it the tree builder put a buffer of 0.5 ns
# at the slow corner above each register tree to match the SRAMs' own
# insertion delay, which the window counts to the SRAM clock pin.
# Leaf clusters of 30 sinks within 150 um read 160 to 200 ps of slew at
# the typical corner on 2,715 clock pins of run R15, against 150 ps.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                          -sink_clustering_size $::env(ZGW_CLOCK_CLUSTER_SINKS) \
                          -sink_clustering_max_diameter $::env(ZGW_CLOCK_CLUSTER_UM) \
                          -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
                          -apply_ndr none -clk_nets [join $tree_nets]]
