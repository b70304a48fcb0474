# ============================================================================
# grt_layers.tcl
# Routing layers and capacity for global routing
# ============================================================================

source [file join [file dirname [info script]] cell_padding.tcl]

# Signals stay on met1 to met4, with clocks on the upper two of them.
set_routing_layers -signal met1-met4 -clock met3-met4

# Capacity kept back per layer. Set here and not in the floorplan, where
# the placer would read it too and inflate the cells. Run R11 (placement
# density 0.50) kept back 0.20 on met1 and met2, and its detailed route
# stopped at 118,450 violations, 83,785 of them met1 shorts. On the spread
# placement of R13, keeping back 0.50 and 0.35 overflowed by 6,623 and
# 0.30 and 0.25 by 299; 0.20 and 0.20 (with 0.10 above) left 199, nearly
# all at the context SRAMs' top-edge pins (runs/r13_spread_placement.rst).
# ZGW_GRT_ADJUST (met1 to met4) overrides the set for a trial run.
set zgw_adjust {0.20 0.20 0.10 0.10}
if {[info exists ::env(ZGW_GRT_ADJUST)] && $::env(ZGW_GRT_ADJUST) ne ""} {
  set zgw_adjust $::env(ZGW_GRT_ADJUST)
}
foreach layer {met1 met2 met3 met4} value $zgw_adjust {
  set_global_routing_layer_adjustment $layer $value
}
puts "global route adjustments met1 to met4: $zgw_adjust"

# ---------------------------------------------------------------- repair margin
# Setup repair on global-route parasitics took run R11 from -1.325 to
# -0.811 ns in 300 moves and then made no progress over 400 more, also
# when held to the worst 5% of the 1,863 failing endpoints. This margin
# leaves setup to the extracted layout, so that the repair after the route
# mends slew, capacitance and hold only. It holds for this step alone.
set ::env(SETUP_SLACK_MARGIN) -1.5

# ---------------------------------------------------------------- macro top edges
# The GCell row that an SRAM's top edge crosses has no vertical capacity in
# the global router's model, so the pins of cells placed in it overflowed
# (run R11: 87 of 93 GCells). A hard blockage from each top edge to the
# next GCell boundary moves those cells one or two rows up, and keeps the
# repair buffers of this step out of them. grt_antennas.tcl
# takes it out again before the placement check, which the taps in those
# rows would fail. The GCell here is 15 met2 pitches, counted from the
# die's origin.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set gcell     [expr {round(6.9 * $dbu)}]
set ::edge_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set top [$box yMax]
  set boundary [expr {($top / $gcell + 1) * $gcell}]
  lappend ::edge_blockages [odb::dbBlockage_create $block [$box xMin] $top [$box xMax] $boundary]
}
puts "macro top edges cleared to the next GCell row: [llength $::edge_blockages]"
detailed_placement

# ---------------------------------------------------------------- SRAM pins on top edges
# The context SRAMs (R180, MY) have their pins on the top edge, inside the
# GCell row that the edge crosses, so the global router's model has no
# vertical capacity to reach them and run R11 kept an overflow of 121 there
# after the cells had moved. The repair steps after the route end every
# incremental route with a congestion check of their own, so each call
# here accepts the overflow. The detailed router reaches those pins from
# above.
if {[info commands ::zgw_global_route_stock] eq ""} {
  rename ::global_route ::zgw_global_route_stock
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} { lappend args -allow_congestion }
    if {"-end_incremental" in $args && "-congestion_iterations" ni $args} {
      lappend args -congestion_iterations 10
    }
    ::zgw_global_route_stock {*}$args
  }
}
