# ============================================================================
# check_sta.tcl
# Netlist, SPEF and one mode's SDC read back
# ============================================================================

set sdc      $::env(VIEWS_SDC)
set spef     $::env(VIEWS_SPEF)
set work     $::env(VIEWS_WORK)
set failures 0

proc fail {text} {
  global failures
  incr failures
  puts "check sta: FAIL: $text"
}

# ---------------------------------------------------------------- stand-alone SDC
# Every command must name its objects and values itself: no file is
# sourced, no variable or environment is read, no path is named.
set file [open $sdc]
set number 0
set commands 0
while {[gets $file line] >= 0} {
  incr number
  if {[regexp {^\s*(#|$)} $line]} continue
  incr commands
  set bare [regsub -all {\{[^{}]*\}} $line {}]
  if {[regexp {^\s*(source|set|read_\w+|include|proc|if|foreach)\s} $line -> word]} {
    fail "$sdc line $number runs $word"
  } elseif {[string first \$ $bare] >= 0 || [string first ::env $line] >= 0} {
    fail "$sdc line $number reads a variable"
  } elseif {[regexp {(^|[\s\{"])(/|\./|\.\./)\w} $line] || [regexp {\.(tcl|sdc|spef|lib|lef|odb|v|gds)\b} $bare]} {
    fail "$sdc line $number names a file"
  }
}
close $file
puts "check sta: [file tail $sdc], $commands lines scanned"

# ---------------------------------------------------------------- design
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_NETLIST)
link_design sukhona_zgw
read_spef $spef

sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
foreach line [split $messages \n] {
  if {[string trim $line] ne ""} { fail "read_sdc: [string trim $line]" }
}

# ---------------------------------------------------------------- parasitics
# A driver without a load (an unread input, a spare output of a tie cell or
# an SRAM) has no wire to annotate. Every driver with a load must be.
set nets [exec grep -c {^\*D_NET} $spef]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set file [open $work/annotation.txt w]
puts $file $report
close $file
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  fail "report_parasitic_annotation gave no counts"
} else {
  set unloaded 0
  set missing {}
  foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      lappend missing $name
      continue
    }
    set loads {}
    if {$net ni {"" NULL}} {
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] eq "input"} { lappend loads $other }
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} { lappend loads $port }
      }
    }
    if {[llength $loads] == 0} { incr unloaded } else { lappend missing $name }
  }
  puts "check sta: $nets nets in [file tail $spef]; $unannotated drivers unannotated, $unloaded of them\
    without a load; $partial partially annotated"
  if {[llength $missing] > 0 || $partial > 0 || $unannotated != $unloaded + [llength $missing]} {
    fail "[llength $missing] loaded drivers unannotated (first [lindex $missing 0]) and $partial partially annotated,\
      listed in $work/annotation.txt"
  }
}

# ---------------------------------------------------------------- constraints
# check_setup counts an endpoint that only set_max_delay times (a scan input
# in func mode) as unconstrained. Such an endpoint passes when a path with a
# required time reaches it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set report [sta::redirect_string_end]
set file [open $work/unconstrained.txt w]
puts $file $report
close $file
set bounded 0
set unconstrained 0
foreach line [split $report \n] {
  if {[regexp {^\s*$} $line]} continue
  if {[regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.$} $line]} continue
  if {[regexp {^  (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]] > 0} {
      incr bounded
      continue
    }
    fail "unconstrained endpoint $name"
    incr unconstrained
    continue
  }
  fail "check_setup: $line"
}
puts "check sta: check_setup -unconstrained_endpoints: $unconstrained unconstrained, $bounded timed by set_max_delay alone"

puts [format "check sta: worst setup slack %.3f ns, hold %.3f ns (not judged here)" \
  [worst_slack -max] [worst_slack -min]]

# ---------------------------------------------------------------- verdict
if {$failures > 0} {
  puts "check sta: FAIL, $failures problems"
  exit 1
}
puts "check sta: PASS"
