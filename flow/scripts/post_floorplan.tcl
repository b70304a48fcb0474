# ============================================================================
# post_floorplan.tcl
# Macros, blockages and scan flops after the outline
# ============================================================================

set scripts [file dirname [info script]]

source $scripts/macros.tcl
source $scripts/scan_swap.tcl
