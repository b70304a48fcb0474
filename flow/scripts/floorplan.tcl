# ============================================================================
# floorplan.tcl
# Core outline from the synthesized area
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ---------------------------------------------------------------- area
# Flops are counted at the size of their scan twin, because the swap comes
# after the outline is fixed.
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^sky130_fd_sc_hd__(df\w+|edf\w+)$} $name -> base]} {
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin ne "NULL"} {
      set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
      set scan_area [expr {$scan_area + $twin_area - $area}]
    }
  }
}

# ---------------------------------------------------------------- outline
# Utilization counts cells, taps and macros over the core. Taps stand one
# site wide every 28 um of row (tapcell -distance 14 in alternate rows), so
# they take a fixed share of the rows outside the macros. Cells are counted
# with the growth that placement repair gives them (CELL_GROWTH):
#   U * A = g * cells + macros + t * (A - macros)
set target      [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set tap_share   [expr {0.46 / 28.0}]
set growth      $::env(CELL_GROWTH)
set fixed_area  [expr {$growth * ($cell_area + $scan_area) + $macro_area * (1.0 - $tap_share)}]
set core_area   [expr {$fixed_area / ($target - $tap_share)}]

set site_width  0.46
set row_height  2.72
set core_height [expr {$row_height * round(sqrt($core_area / $::env(CORE_ASPECT)) / $row_height)}]
set core_width  [expr {$site_width * round($core_area / $core_height / $site_width)}]

# The margin keeps pins clear of the rows and is a whole number of sites
# and rows, so the rows stay on the routing tracks.
set margin_x [expr {32 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
                        [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# ---------------------------------------------------------------- report
puts [format "outline: cells %.0f um2, scan growth %.0f um2, macros %.0f um2, cell growth %.2f" \
        $cell_area $scan_area $macro_area $growth]
puts [format "outline: core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um" \
        $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]
puts [format "outline: expected utilization %.2f%% with taps after placement" \
        [expr {100.0 * ($fixed_area + $tap_share * $core_width * $core_height) \
                     / ($core_width * $core_height)}]]
