# ============================================================================
# clock_wires.tcl
# Wire length of every net of the core_clk tree in one database
# ============================================================================
#
# openroad -exit clock_wires.tcl with PROBE_ODB (database) and PROBE_OUT
# (text file). One line a net: net, driver instance, driver master, number
# of loads; the wire length in um of each net with a wire is in the run's
# log (GRT-0240, "detailed route wire length"). Two such runs,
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

# The log keeps 1,000 messages of one ID, so one run reports the lengths
# of 900 nets from number PROBE_FIRST (0 when unset) in the list's order.
set first 0
if {[info exists ::env(PROBE_FIRST)]} { set first $::env(PROBE_FIRST) }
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
  # dbWire getLength returns a pointer in this Tcl binding (first try on
  # 5_3_fillcell.odb stopped on it), so the length comes from
  # report_wire_length, whose GRT-0240 line in the log gives it.
  if {[$net getWire] ne "NULL" && $count >= $first && $count < $first + 900} {
    report_wire_length -net [$net getName] -detailed_route
  }
  puts $out [format "%s %s %s %d" [$net getName] $driver $master $loads]
  incr count
}
close $out
puts "clock_wires: $count nets written to $::env(PROBE_OUT)"
