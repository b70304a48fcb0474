# ============================================================================
# netlist_lef.tcl
# Final netlists and the abstract LEF
# ============================================================================

set odb  $::env(VIEWS_ODB)
set out  $::env(VIEWS_DIR)

read_db $odb

# ---------------------------------------------------------------- netlists
# Fill, tap and decap cells have no signal pin and no timing. The netlist
# for timing and simulation leaves them out, the one with supply pins keeps
# every cell of the layout for LVS.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
    }
    if {!$signal} { lappend physical [$master getName] }
  }
}
puts "netlist: left out [llength $physical] masters without signal pins: [lsort $physical]"
write_verilog -remove_cells $physical $out/netlist/sukhona_zgw.v
write_verilog -include_pwr_gnd $out/netlist/sukhona_zgw_pwr.v

# ---------------------------------------------------------------- abstract
# OpenROAD obstructs every layer the block uses over the whole die, pins
# included. lef_abstract.py then opens a window around each pin.
write_abstract_lef -bloat_occupied_layers $out/work/sukhona_zgw_abstract.lef

# Die and core, for the LEF check
set block [ord::get_db_block]
set floor [open $out/work/sukhona_zgw_outline.txt w]
set die  [$block getDieArea]
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
puts $floor "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
puts $floor "core [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"
close $floor
