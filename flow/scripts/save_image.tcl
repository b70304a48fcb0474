# ============================================================================
# save_image.tcl
# Picture of the placed or routed layout
# ============================================================================

read_db $::env(FLOW_ODB)

# Cells, macros and pins; the grid would hide the placement. A routed
# layout keeps its signal layers.
set controls {Layers/met5 Layers/via4 Nets/Power Nets/Ground}
if {![string match *6_final* $::env(FLOW_ODB)]} {
  lappend controls Layers/met1 Layers/via Layers/via3 Layers/met4
}
set hidden {}
foreach control $controls {
  lappend hidden -display_option [list $control false]
}
save_image -width 1400 {*}$hidden $::env(FLOW_IMAGE)
