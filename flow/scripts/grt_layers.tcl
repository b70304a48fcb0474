# ============================================================================
# grt_layers.tcl
# Routing layers and capacity for global routing
# ============================================================================

source [file join [file dirname [info script]] cell_padding.tcl]

# Signals stay on met1 to met4, with clocks on the upper two of them.
set_routing_layers -signal met1-met4 -clock met3-met4

# Capacity kept back per layer. Set here and not in the floorplan, where
# the placer would read it too and inflate the cells. With 0.45 and 0.35 on
# met1 and met2 the channels around the bank block overflowed, and about
# 15,600 GCells of wire went over the SRAMs, which block met1 to met4.
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
