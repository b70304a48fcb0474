# Trial: detailed route of a routed database with some wires removed,
# with or without an extraction in the same session (EXTRACT=1/0)
read_db $::env(IN_DB)
set block [ord::get_db_block]
if {$::env(EXTRACT)} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $::env(OUT_DIR)/x.spef
}
remove_fillers
set i 0; set n 0
foreach net [$block getNets] {
  incr i
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {$i % 10 == 0} { odb::dbWire_destroy [$net getWire]; incr n }
}
puts "TRIAL wires removed: $n"
set wired 0
foreach net [$block getNets] { if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired } }
puts "TRIAL nets keeping wires: $wired"
set_routing_layers -signal met1-met5
detailed_route -output_drc $::env(OUT_DIR)/drc.rpt -verbose 1
puts "TRIAL done"
