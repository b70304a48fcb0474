# ============================================================================
# cell_padding.tcl
# Padding for legalisation: every cell, and more for tie cells
# ============================================================================

# Every legalisation in the project's own hooks keeps the padding that the
# flow's detailed placement gives (CELL_PAD_IN_SITES_DETAIL_PLACEMENT), so
# that a hook never packs cells that a later step spreads again.
set zgw_pad 0
if {[info exists ::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)]} {
  set zgw_pad $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
}
set_placement_padding -global -left $zgw_pad -right $zgw_pad

# conb_1 abutting some cells (o21ai_0, and3_1) breaks npc.2 in the DRC deck.
set zgw_tie_pad [expr {max(1, $zgw_pad)}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $zgw_tie_pad -right $zgw_tie_pad
