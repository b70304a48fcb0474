# ============================================================================
# tapcell.tcl
# Well taps with a halo around the SRAMs
# ============================================================================

# Rows stop 4 um short of every SRAM, which keeps its pins clear of cells.
tapcell -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 4 \
  -halo_width_y 4
