# ============================================================================
# clock_wires.tcl
# Wire length of every net of the core_clk tree in one database
# ============================================================================
#
# openroad -exit clock_wires.tcl with PROBE_ODB (database) and PROBE_OUT
# (text file). One line a net: net, driver instance, driver master, wire
# length in um (0 for a net without wire), number of loads. Two such files,
# of the databases before and after a route, show which clock nets the
# route laid again and by how much their length changed.

source [file join [file dirname [info script]] .. .. flow scripts clock_sinks.tcl]
foreach var {PROBE_ODB PROBE_OUT} {
  if {![info exists ::env($var)]} { error "clock_wires: $var is not set" }
}
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm core_clk]
if {$port eq "NULL"} { error "clock_wires: no port core_clk" }

set out [open $::env(PROBE_OUT) w]
set count 0
set todo [list [$port getNet]]
while {[llength $todo]} {
  set net [lindex $todo 0]
  set todo [lrange $todo 1 end]
  set driver "core_clk"
  set master "port"
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver [$inst getName]
      set master [[$inst getMaster] getName]
      continue
    }
    incr loads
    set output [clock_passing_output $inst]
    if {$output ne "" && [$output getNet] ne "NULL"} { lappend todo [$output getNet] }
  }
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0.0 : double([$wire getLength]) / $dbu}]
  puts $out [format "%s %s %s %.2f %d" [$net getName] $driver $master $length $loads]
  incr count
}
close $out
puts "clock_wires: $count nets written to $::env(PROBE_OUT)"
