# ============================================================================
# liberty_reference.tcl
# Port arcs of the netlist with its SPEF, one corner
# ============================================================================

source [file join [file dirname [info script]] port_arcs.tcl]

foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_NETLIST)
link_design sukhona_zgw
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_MODEL_SDC)

set clocks [port_clocks $::env(VIEWS_SDC)]
port_delays $clocks
set arcs [port_slacks $clocks]

set out [open $::env(VIEWS_REFERENCE) w]
foreach arc $arcs { puts $out [join $arc \t] }
close $out
puts "liberty reference: [llength $arcs] port arcs"
