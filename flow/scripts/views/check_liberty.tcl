# ============================================================================
# check_liberty.tcl
# Timing model in a small top against the netlist
# ============================================================================

source [file join [file dirname [info script]] port_arcs.tcl]

set corner    $::env(VIEWS_CORNER)
set liberty   $::env(VIEWS_LIBERTY)
set reference $::env(VIEWS_REFERENCE)
set work      $::env(VIEWS_WORK)
set tolerance 0.020

# ---------------------------------------------------------------- top
# The top carries the block's own ports straight through, taken from the
# netlist's declarations.
set top_file $work/sukhona_zgw_top_$corner.v
set netlist [open $::env(VIEWS_NETLIST)]
set declarations {}
set names {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(wire|sky130)} $line]} break
  if {[regexp {^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction name]} {
    lappend declarations [string trim $line]
    lappend names $name
  }
}
close $netlist
set top [open $top_file w]
puts $top "module sukhona_zgw_top ([join $names {, }]);"
foreach declaration $declarations { puts $top "  $declaration" }
puts $top "  sukhona_zgw u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $top "endmodule"
close $top

read_liberty $liberty
read_verilog $top_file
link_design sukhona_zgw_top
read_sdc $::env(VIEWS_MODEL_SDC)

set clocks [port_clocks $::env(VIEWS_SDC)]
port_delays $clocks
set arcs [port_slacks $clocks]

# ---------------------------------------------------------------- compare
set expected {}
set file [open $reference]
while {[gets $file line] >= 0} {
  lassign [split $line \t] kind port slack
  dict set expected "$kind $port" $slack
}
close $file

set failures 0
set compared 0
set worst 0.0
set worst_arc ""
foreach kind {setup hold output} { set count($kind) 0 }
foreach arc $arcs {
  lassign $arc kind port slack
  if {![dict exists $expected "$kind $port"]} {
    puts "check liberty: FAIL: $kind $port is not in the reference"
    incr failures
    continue
  }
  set netlist_slack [dict get $expected "$kind $port"]
  dict unset expected "$kind $port"
  if {$netlist_slack eq "none" && $slack eq "none"} continue
  if {$netlist_slack eq "none" || $slack eq "none"} {
    puts "check liberty: FAIL: $kind $port slack $slack in the model, $netlist_slack on the netlist"
    incr failures
    continue
  }
  incr compared
  incr count($kind)
  set difference [expr {abs($slack - $netlist_slack)}]
  if {$difference > $worst} { set worst $difference; set worst_arc "$kind $port" }
  if {$difference > $tolerance} {
    puts [format "check liberty: FAIL: %s %s slack %.4f in the model, %.4f on the netlist" $kind $port $slack $netlist_slack]
    incr failures
  }
}
dict for {key slack} $expected {
  puts "check liberty: FAIL: $key has no arc in the top"
  incr failures
}
if {$compared == 0} {
  puts "check liberty: FAIL: no arc compared"
  incr failures
}

puts [format "check liberty: %s, %d arcs compared (%d setup, %d hold, %d clock to output), worst difference %.1f ps at %s" \
  $corner $compared $count(setup) $count(hold) $count(output) [expr {$worst * 1000}] $worst_arc]
if {$failures > 0} {
  puts "check liberty: FAIL, $failures problems"
  exit 1
}
puts "check liberty: PASS"
