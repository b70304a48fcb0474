# ============================================================================
# supplies.tcl
# Supply pins of cells added after the grid
# ============================================================================

# Port and repair buffers from global placement join the rules stored with
# the grid.
global_connect
