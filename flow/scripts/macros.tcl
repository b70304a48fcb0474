# ============================================================================
# macros.tcl
# SRAM placement from the data flow, channel blockages
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set ::core_x0 [expr {[$core xMin] / double($dbu)}]
set ::core_y0 [expr {[$core yMin] / double($dbu)}]
set core_w  [expr {[$core dx] / double($dbu)}]
set core_h  [expr {[$core dy] / double($dbu)}]

# ---------------------------------------------------------------- spacing
set edge_gap       40.0
# Run R5 overflowed in the 80 um channels at the bank block, whose
# SRAMs block met1 to met4: the write channel carries four write ports from
# the west and the north read channel four read ports to the east.
set bank_gap       120.0
set write_channel  160.0
set read_channel   150.0
set ingress_height 240.0
set min_channel    60.0
set min_south      200.0

# ---------------------------------------------------------------- macros by query
# Names are matched without the escapes that OpenROAD keeps in front of
# brackets. A bank is u_buf_bank<k> or g_bank[<k>].u_buf_bank.
proc find_sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one SRAM matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc bank_pattern {index} {
  return "(^|\\.)(u_buf_bank$index|g_bank\\\[$index\\\]\\.u_buf_bank)\\.u_sram\$"
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set bank0   [find_sram [bank_pattern 0]]
set bank1   [find_sram [bank_pattern 1]]
set bank2   [find_sram [bank_pattern 2]]
set bank3   [find_sram [bank_pattern 3]]
set ctx_crc [find_sram {(^|\.)u_ctx_crc\.u_sram$}]
set ctx_st  [find_sram {(^|\.)u_ctx_state\.u_sram$}]
set ring    [find_sram {(^|\.)u_desc_ring\.u_sram$}]
set route   [find_sram {(^|\.)u_route_table\.u_sram$}]
set counter [find_sram {(^|\.)u_counter\.u_sram$}]

lassign [size_of $bank0]   bank_w bank_h
lassign [size_of $ctx_crc] ctx_w  ctx_h
lassign [size_of $counter] ctr_w  ctr_h

# ---------------------------------------------------------------- grid snapping
# Top edges go 0.8 um above a multiple of 6.9 um, the offset at which these
# SRAMs route to their pins (signoff help closing). Edges move only away
# from their neighbours, so no channel shrinks below its nominal width.
proc snap_top_down {y height} {
  set top [expr {$::core_y0 + $y + $height}]
  set top [expr {floor(($top - 0.8) / 6.9) * 6.9 + 0.8}]
  return [expr {$top - $height - $::core_y0}]
}

proc snap_site {x direction} {
  return [expr {0.46 * ($direction eq "up" ? ceil($x / 0.46) : floor($x / 0.46))}]
}

proc place_sram {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round(($::core_x0 + $x) * $dbu)}] [expr {round(($::core_y0 + $y) * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-34s %-5s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orient \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# ---------------------------------------------------------------- north row
# Ring and routing table sit under the AHB pins, over the bank block, with
# their read ports (MX) facing verify in the read channel below them.
set rr_y     [snap_top_down [expr {$core_h - $edge_gap - $ctx_h}] $ctx_h]
set block_w  [expr {2 * $bank_w + $bank_gap}]
set left_x   [snap_site [expr {($core_w - $block_w) / 2}] down]
set right_x  [snap_site [expr {$left_x + $bank_w + $bank_gap}] up]

place_sram $ring  $left_x $rr_y MX
place_sram $route [expr {$right_x + $bank_w - $ctx_w}] $rr_y MX

# ---------------------------------------------------------------- bank block
# Upper pair R0 and lower pair MX: every write port faces the central write
# channel fed from the west, every read port faces a read channel that
# leads east to the egress units.
set upper_y [snap_top_down [expr {$rr_y - $read_channel - $bank_h}] $bank_h]
set lower_y [snap_top_down [expr {$upper_y - $write_channel - $bank_h}] $bank_h]
if {$lower_y < $min_south} {
  utl::error FLW 902 [format "core %.0f um high leaves %.0f um south of the banks" $core_h $lower_y]
}

place_sram $bank2 $left_x  $upper_y R0
place_sram $bank3 $right_x $upper_y R0
place_sram $bank0 $left_x  $lower_y MX
place_sram $bank1 $right_x $lower_y MX

# ---------------------------------------------------------------- context pair
# West third, either side of the ingress corridor that leads to the write
# channel. Both read ports face the corridor, where the context loop sits,
# and the port 0 controls (west side at R0) face the engines to the east.
set write_y   [expr {$lower_y + $bank_h + $write_channel / 2}]
set crc_y     [snap_top_down [expr {$write_y + $ingress_height / 2}] $ctx_h]
set state_top [expr {$write_y - $ingress_height / 2}]
set state_y   [snap_top_down [expr {$state_top - $ctx_h}] $ctx_h]

place_sram $ctx_crc $edge_gap $crc_y   R180
place_sram $ctx_st  $edge_gap $state_y MY

# ---------------------------------------------------------------- counter
# East third, north of the egress units, read port (MX) facing them.
set ctr_x [snap_site [expr {$core_w - $edge_gap - $ctr_w}] down]
set ctr_y [snap_top_down [expr {$core_h - $edge_gap - $ctr_h}] $ctr_h]
place_sram $counter $ctr_x $ctr_y MX

# ---------------------------------------------------------------- channels
# The placer fills the channels between SRAMs with logic, and global
# routing then overflows there: in run R9 slot-table logic sat both in the
# write channel and south of bank 0, and 20,000 GCells of its wiring went
# over the SRAMs, which block met1 to met4. Every channel between two
# SRAMs that face each other across less than channel_limit is covered by
# a soft blockage over its whole length, so it keeps its tracks for the
# port wiring; repair buffers may still go there.
set channel_limit 200.0
set srams [list $bank0 $bank1 $bank2 $bank3 $ctx_crc $ctx_st $ring $route $counter]
set channels 0
foreach a $srams {
  foreach b $srams {
    if {[$a getId] >= [$b getId]} continue
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set x_lo [expr {max([$box_a xMin], [$box_b xMin])}]
    set x_hi [expr {min([$box_a xMax], [$box_b xMax])}]
    set y_lo [expr {max([$box_a yMin], [$box_b yMin])}]
    set y_hi [expr {min([$box_a yMax], [$box_b yMax])}]
    set limit [expr {round($channel_limit * $dbu)}]

    if {$x_hi > $x_lo && $y_lo > $y_hi && $y_lo - $y_hi < $limit} {
      set blockage [odb::dbBlockage_create $block $x_lo $y_hi $x_hi $y_lo]
    } elseif {$y_hi > $y_lo && $x_lo > $x_hi && $x_lo - $x_hi < $limit} {
      set blockage [odb::dbBlockage_create $block $x_hi $y_lo $x_lo $y_hi]
    } else {
      continue
    }
    $blockage setSoft
    incr channels
  }
}
puts "macro channels with soft blockages: $channels"
