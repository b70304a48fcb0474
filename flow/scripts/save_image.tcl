# ============================================================================
# save_image.tcl
# Picture of the placed layout
# ============================================================================

read_db $::env(FLOW_ODB)

# Cells, macros and pins; the grid would hide the placement.
set hidden {}
foreach control {Layers/met1 Layers/via Layers/via3 Layers/met4 Layers/via4 Layers/met5 Nets/Power Nets/Ground} {
  lappend hidden -display_option [list $control false]
}
save_image -width 1400 {*}$hidden $::env(FLOW_IMAGE)
