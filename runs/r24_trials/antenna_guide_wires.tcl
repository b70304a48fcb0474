# Trial: does repair_antennas leave wires on nets that had none, when other
# nets keep detailed wires?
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
proc wired {} { set w 0; foreach net [[ord::get_db_block] getNets] { if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr w } }; return $w }
puts "TRIAL removed $n, wired [wired]"
repair_antennas -iterations 1 -ratio_margin 30
puts "TRIAL after repair_antennas: wired [wired]"
