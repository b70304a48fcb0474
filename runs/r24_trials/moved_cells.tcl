# Trial: check_antennas, an incremental global route with moved cells,
# and a detailed route among kept wires
read_db $::env(IN_DB)
set block [ord::get_db_block]
check_antennas
remove_fillers
set_routing_layers -signal met1-met5
global_route -start_incremental -allow_congestion
set i 0; set moved 0
foreach inst [$block getInsts] {
  incr i
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
  if {$i % 25 == 0} { lassign [$inst getLocation] x y; $inst setLocation [expr {$x + 460*2}] $y; incr moved }
}
detailed_placement
global_route -end_incremental -allow_congestion
set wired 0
foreach net [$block getNets] { if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired } }
puts "TRIAL moved $moved, nets keeping wires: $wired"
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -verbose 1
puts "TRIAL antenna nets [check_antennas]"
puts "TRIAL done"
