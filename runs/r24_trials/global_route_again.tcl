# Trial: a fresh global route on a routed database: do the detailed wires stay?
read_db $::env(IN_DB)
set block [ord::get_db_block]
proc wired {} { set w 0; foreach net [[ord::get_db_block] getNets] { if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr w } }; return $w }
puts "TRIAL wired before [wired]"
set_routing_layers -signal met1-met5
global_route -allow_congestion
puts "TRIAL wired after [wired]"
set i 0
foreach net [$block getNets] { incr i; if {[$net isSpecial] || [$net getWire] eq "NULL"} continue; if {$i % 10 == 0} { odb::dbWire_destroy [$net getWire] } }
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -verbose 1
puts "TRIAL done"
