# ============================================================================
# pins.tcl
# Pin sides by interface
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]

proc ports_like {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc sram_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] isBlock] && [regexp $pattern $name]} {
      set box [$inst getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  utl::error FLW 911 "no SRAM matches $pattern"
}

proc span {edge low high} {
  return [format "%s:%.2f-%.2f" $edge $low $high]
}

# ---------------------------------------------------------------- west
# Switch-core ingress enters the corridor between the context SRAMs, which
# leads to the write channel.
lassign [sram_box {u_ctx_state\.u_sram$}] - - - corridor_lo
lassign [sram_box {u_ctx_crc\.u_sram$}]   - corridor_hi - -
set_io_pin_constraint -region [span left $corridor_lo $corridor_hi] -pin_names [ports_like sw_in_*]

# ---------------------------------------------------------------- east
# Ethernet egress between the bank block's south edge and the counter SRAM,
# backbone above local.
set east_lo $die_h
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    set east_lo [expr {min($east_lo, [[$inst getBBox] yMin] / double($dbu))}]
  }
}
lassign [sram_box {u_counter\.u_sram$}] - counter_lo - -
set east_mid [expr {($east_lo + $counter_lo) / 2}]
set_io_pin_constraint -region [span right $east_mid [expr {$counter_lo - 20}]] -pin_names [ports_like eth_bb_*]
set_io_pin_constraint -region [span right $east_lo $east_mid] -pin_names [ports_like eth_loc_*]

# ---------------------------------------------------------------- south
# core_clk and core_rst_n at the middle, can_clk and can_rst_n just west of
# them between the two CAN-FD groups.
set mid_x [expr {$die_w / 2}]
set_io_pin_constraint -region [span bottom [expr {$mid_x - 6}] [expr {$mid_x + 6}]] \
  -pin_names {core_clk core_rst_n}
set_io_pin_constraint -region [span bottom [expr {$mid_x - 40}] [expr {$mid_x - 28}]] \
  -pin_names {can_clk can_rst_n}
set_io_pin_constraint -region [span bottom [expr {0.25 * $die_w}] [expr {$mid_x - 60}]] \
  -pin_names [ports_like can_in_*]
set_io_pin_constraint -region [span bottom [expr {$mid_x + 60}] [expr {0.75 * $die_w}]] \
  -pin_names [ports_like can_out_*]

# ---------------------------------------------------------------- north
# AHB in the middle, between the ring and the routing table, with hclk and
# hresetn at its centre. Scan pins take the rest of the edge.
lassign [sram_box {u_desc_ring\.u_sram$}]   - - ahb_lo -
lassign [sram_box {u_route_table\.u_sram$}] ahb_hi - - -
set_io_pin_constraint -region [span top [expr {$mid_x - 6}] [expr {$mid_x + 6}]] \
  -pin_names {hclk hresetn}
set_io_pin_constraint -region [span top $ahb_lo $ahb_hi] \
  -pin_names [ports_like hsel haddr* htrans* hwrite hsize* hready hwdata* hrdata* hreadyout hresp]
set west_scan {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[8]
               scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[8] scan_en test_mode}
set east_scan {scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[9]
               scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[9]}
set_io_pin_constraint -region [span top [expr {0.05 * $die_w}] [expr {$ahb_lo - 20}]] -pin_names $west_scan
set_io_pin_constraint -region [span top [expr {$ahb_hi + 20}] [expr {0.95 * $die_w}]] -pin_names $east_scan
