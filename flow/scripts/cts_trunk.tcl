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

# items are {payload x y}; returns a list of item lists
proc bisect_groups {items} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set dy [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $items] <= $::group_sinks && max($dx, $dy) <= $::group_span_um || [llength $items] < 16} {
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

# One buf_16 root for each group, the first at (x, y) in DBU and each next
# one two rows higher, FIRM; the root buffers
# are buf_16 cells, because the tree builder skips a net whose driver is
# one of its own clock buffers (CTS-0105). Returns the group nets.
proc group_roots {net name x y {skip {}} {split 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set items [load_items $net $skip]
  set groups [expr {$split ? [bisect_groups $items] : [list $items]}]
  set pitch [[[lindex [$block getRows] 0] getSite] getHeight]
  set nets {}
  set index 0
  foreach group $groups {
    set y_i [expr {$y + 2 * $index * $pitch}]
    set suffix [expr {[llength $groups] > 1 ? "_$index" : ""}]
    set buffer [insert_buffer -net [$net getName] -load_pins [lmap item $group {lindex $item 0}] \
      -buffer_cell sky130_fd_sc_hd__buf_16 \
      -location [list [expr {double($x) / $dbu}] [expr {double($y_i) / $dbu}]] \
      -buffer_name ${name}_root$suffix -net_name ${name}_tree$suffix]
    set buffer [$block findInst [get_full_name $buffer]]
    $buffer rename ${name}_root$suffix
    $buffer setLocation $x $y_i
    $buffer setPlacementStatus FIRM
    set tree_net [[$buffer findITerm X] getNet]
    $tree_net rename ${name}_tree$suffix
    lappend nets ${name}_tree$suffix
    puts [format "cts_trunk: %-24s %5d sinks" ${name}_root$suffix [llength $group]]
    incr index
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

# ---------------------------------------------------------------- regional gates
# Each gate sits a few rows above the core_clk pin, so the idle trunk is
# one short net. West to east in floorplan order. They are FIRM because
# the tree builder otherwise moves a clock gate to the middle of its
# sinks, 1.8 mm up an unbuffered trunk. The enable flops stay where
# placement put them, beside the units that also read them as clock
# enables: moved beside the gates, they cost those paths 1.5 ns of wire
# (run R9), while the gate's own enable path keeps about 7 ns.
set gate_offset_um {ingress -64 context -32 verify 0 host 32 egress 64}
set ::branch_nets [dict create]
set ::other_nets  [dict create]
dict for {region offset} $gate_offset_um {
  set gate [$block findInst u_clock_control.u_gate_$region.u_cell]
  if {$gate eq "NULL"} {
    error "regional gate of $region not found"
  }
  set x [expr {$core_x + round(($root_x + $offset * $dbu - $core_x) / $site_step) * $site_step}]
  $gate setLocation $x [expr {$core_y + 3 * $row_pitch}]
  $gate setPlacementStatus FIRM

  # Plain names for the branch roots, so that -clk_nets can list them
  set branch_net [[$gate findITerm GCLK] getNet]
  if {[$branch_net getName] ne "gclk_$region"} {
    $branch_net rename gclk_$region
  }

  # The gate alone took 2 ns at the slow corner to drive the stem up to the
  # tree's first buffer, so buffers beside it drive the branch groups.
  dict set ::branch_nets $region [group_roots $branch_net clk_$region $x [expr {$core_y + 7 * $row_pitch}]]
}

# ---------------------------------------------------------------- always-on branch
# Everything on core_clk except the five gates hangs on one root buffer
# beside the pin, between the context and verify gates, which forms the
# always-on branch. It is not split: ten group roots on the core_clk pin
# loaded the port with 0.19 pF and slowed every gate by 0.4 ns (run R9).
set always_on_nets [group_roots [[$block findBTerm core_clk] getNet] clk_always_on \
  [expr {$core_x + round(($root_x - 16 * $dbu - $core_x) / $site_step) * $site_step}] [expr {$core_y + $row_pitch}] \
  {^u_clock_control\.u_gate_\w+\.u_cell$} 0]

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
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
                          -sink_clustering_size $::env(ZGW_CLOCK_LEAF_SINKS) \
                          -sink_clustering_max_diameter $::env(ZGW_CLOCK_LEAF_DIAMETER_UM) \
                          -apply_ndr none -clk_nets [join $tree_nets]]
