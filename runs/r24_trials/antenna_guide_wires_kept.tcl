# Trial: as antenna_guide_wires.tcl, with the guide-made wires left in place (bad case)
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
repair_antennas -iterations 1 -ratio_margin 30
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -verbose 1
puts "TRIAL done"
