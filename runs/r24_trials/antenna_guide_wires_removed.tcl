# Trial: as antenna_guide_wires.tcl, then the wires that repair_antennas made are removed
# again before the detailed route
read_db $::env(IN_DB)
set block [ord::get_db_block]
remove_fillers
set_routing_layers -signal met1-met5
set i 0; set n 0
foreach net [$block getNets] {
  incr i
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {$i % 10 == 0} { odb::dbWire_destroy [$net getWire]; incr n }
}
set bare {}
foreach net [$block getNets] { if {![$net isSpecial] && [$net getWire] eq "NULL"} { lappend bare $net } }
repair_antennas -iterations 1 -ratio_margin 30
set k 0
foreach net $bare { if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr k } }
puts "TRIAL removed $n, guide wires removed again $k"
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -verbose 1
puts "TRIAL done"
