# ============================================================================
# cts_trunk.tcl
# core_clk trunk, regional gates and tree roots
# ============================================================================

source [file join [file dirname [info script]] cell_padding.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]

set block [ord::get_db_block]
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
# Each gate and its enable flop sit a few rows above the core_clk pin, so
# the idle trunk is one short net. West to east in floorplan order. They
# are FIRM because the tree builder otherwise moves a clock gate to the
# middle of its sinks, 1.8 mm up an unbuffered trunk.
set gate_offset_um {ingress -64 context -32 verify 0 host 32 egress 64}
dict for {region offset} $gate_offset_um {
  set gate   [$block findInst u_clock_control.u_gate_$region.u_cell]
  set enable [$block findInst "u_clock_control.en_${region}\$_DFF_PN1_"]
  if {$gate eq "NULL" || $enable eq "NULL"} {
    error "regional gate or enable flop of $region not found"
  }
  set x [expr {$core_x + round(($root_x + $offset * $dbu - $core_x) / $site_step) * $site_step}]
  $gate   setLocation $x [expr {$core_y + 3 * $row_pitch}]
  $enable setLocation $x [expr {$core_y + 5 * $row_pitch}]
  $gate   setPlacementStatus FIRM
  $enable setPlacementStatus FIRM

  # Plain names for the branch roots, so that -clk_nets can list them
  set branch_net [[$gate findITerm GCLK] getNet]
  if {[$branch_net getName] ne "gclk_$region"} {
    $branch_net rename gclk_$region
  }

  # The gate alone took 2 ns at the slow corner to drive the stem up to the
  # tree's first buffer, so a buffer beside it drives the branch. It is a
  # buf_16, because the tree builder skips a net whose driver is one of its
  # own clock buffers (CTS-0105).
  insert_buffer -net gclk_$region -buffer_cell sky130_fd_sc_hd__buf_16 \
    -location [list [expr {double($x) / $dbu}] [expr {double($core_y + 7 * $row_pitch) / $dbu}]] \
    -buffer_name clk_${region}_root -net_name gclk_${region}_tree
  set root_buffer ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[string match clk_${region}_root* [[$iterm getInst] getName]]} { set root_buffer [$iterm getInst] }
  }
  if {$root_buffer eq ""} { error "root buffer of $region not found" }
  $root_buffer rename clk_${region}_root
  $root_buffer setLocation $x [expr {$core_y + 7 * $row_pitch}]
  $root_buffer setPlacementStatus FIRM
  [[$root_buffer findITerm X] getNet] rename gclk_${region}_tree
  [[$root_buffer findITerm A] getNet] rename gclk_$region
}

# ---------------------------------------------------------------- always-on branch
# Everything on core_clk except the five gates hangs on one root buffer
# beside the pin, which becomes the always-on branch. A buf_16 again, for
# the same reason.
set always_on_loads {}
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set name [[$iterm getInst] getName]
  if {![regexp {^u_clock_control\.u_gate_\w+\.u_cell$} $name]} {
    lappend always_on_loads [sta::find_pin [$iterm getName]]
  }
}
insert_buffer -net core_clk -load_pins $always_on_loads \
  -buffer_cell sky130_fd_sc_hd__buf_16 \
  -location [list [expr {double($root_x) / $dbu}] [expr {double($core_y + $row_pitch) / $dbu}]] \
  -buffer_name clk_always_on_root -net_name clk_always_on

# insert_buffer appends a number to both names
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match clk_always_on_root* [$inst getName]]} {
    $inst rename clk_always_on_root
    $inst setLocation [expr {$core_x + round(($root_x - $core_x) / $site_step) * $site_step}] \
      [expr {$core_y + $row_pitch}]
    $inst setPlacementStatus FIRM
    [[$inst findITerm X] getNet] rename clk_always_on
  }
}

# ---------------------------------------------------------------- other clocks
# The port's own driver would otherwise drive the stem to the tree's first
# buffer, which put can_clk at 3.9 ns.
foreach clock {can_clk hclk} {
  set pin_box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
  set x [expr {$core_x + round((([$pin_box xMin] + [$pin_box xMax]) / 2 - $core_x) / $site_step) * $site_step}]
  set y [expr {[$pin_box yMin] < $core_y ? $core_y + $row_pitch
                                          : [[$block getCoreArea] yMax] - 2 * $row_pitch}]
  set loads [lmap iterm [[[$block findBTerm $clock] getNet] getITerms] {sta::find_pin [$iterm getName]}]
  set buffer [insert_buffer -net $clock -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_16 \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${clock}_root -net_name ${clock}_tree]
  set buffer [$block findInst [get_full_name $buffer]]
  $buffer rename ${clock}_root
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  [[$buffer findITerm X] getNet] rename ${clock}_tree
}

# ---------------------------------------------------------------- tree roots
# Every branch root and every leaf gate below it gets its own tree. The
# core_clk net itself is left out, so the trunk stays as placed.
set tree_nets {}
foreach root [concat [list clk_always_on] [lmap region [dict keys $gate_offset_um] {string cat gclk_ $region _tree}] \
                [list can_clk_tree hclk_tree]] {
  lappend tree_nets {*}[clock_tree_nets [$block findNet $root]]
}
puts "cts_trunk: [llength $tree_nets] clock nets get a tree"

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
                          -apply_ndr none -clk_nets [join $tree_nets]]
