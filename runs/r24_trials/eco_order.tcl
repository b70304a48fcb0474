# Trial: the order of eco.tcl on the routed gcd (no extraction in session):
# incremental global route around moved cells, touched nets' wires removed,
# antenna repair with every placed cell locked, guide-made wires removed,
# database written for a route in a new process (eco_order_route.tcl)
read_db $::env(IN_DB)
set block [ord::get_db_block]
remove_fillers
set_routing_layers -signal met1-met5
global_route -start_incremental -allow_congestion
set i 0; set moved {}
foreach inst [$block getInsts] {
  incr i
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
  if {$i % 25 == 0} { lassign [$inst getLocation] x y; $inst setLocation [expr {$x + 460*2}] $y; lappend moved $inst }
}
detailed_placement
global_route -end_incremental -allow_congestion
set touched 0
foreach inst $moved { foreach it [$inst getITerms] { set net [$it getNet]; if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr touched } } }
set bare {}
foreach net [$block getNets] { if {![$net isSpecial] && [$net getWire] eq "NULL"} { lappend bare $net } }
set locked {}
foreach inst [$block getInsts] { if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend locked $inst } }
repair_antennas -iterations 1 -ratio_margin 30 -allow_congestion
foreach inst $locked { $inst setPlacementStatus PLACED }
check_antennas
set k 0
foreach net $bare { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr k } }
puts "TRIAL moved [llength $moved], touched wires removed $touched, bare [llength $bare], guide wires removed $k"
write_db $::env(OUT_DIR)/eco.odb
