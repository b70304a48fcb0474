# ============================================================================
# flow_reports.tcl
# Constraint, macro and supply reports of one database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set report_dir $::env(FLOW_REPORT_DIR)
set mode       $::env(FLOW_MODE)
set odb        $::env(FLOW_ODB)

read_db $odb
source $::env(LAYER_PARASITICS_FILE)

# ---------------------------------------------------------------- constraints
# Every message of read_sdc lands in the mode's log; a name that matches
# nothing shows there as an STA warning.
set sdc $::env(CONSTRAINTS_DIR)/sukhona_zgw_$mode.sdc
tee -file $report_dir/${mode}_sdc.log "read_sdc $sdc"
puts "read_sdc $sdc done"

estimate_parasitics -placement
check_setup -verbose > $report_dir/${mode}_check_setup.rpt

# The start points of every endpoint that check_setup calls unconstrained,
# so that those bounded only by a set_max_delay from a port can be told apart
set listed [open $report_dir/${mode}_check_setup.rpt]
set out    [open $report_dir/${mode}_unconstrained.rpt w]
set inside 0
foreach line [split [read $listed] "\n"] {
  if {[regexp {^Warning: There (are|is) \d+ unconstrained endpoint} $line]} {
    set inside 1
  } elseif {[string match Warning:* $line]} {
    set inside 0
  } elseif {$inside && [string trim $line] ne ""} {
    set endpoint [string trim $line]
    set pins [get_pins -quiet $endpoint]
    if {$pins eq ""} { set pins [get_ports -quiet $endpoint] }
    set starts {}
    foreach start [get_fanin -to $pins -flat -startpoints_only -trace_arcs enabled] {
      lappend starts [get_full_name $start]
    }
    puts $out "$endpoint from [join [lsort -unique $starts] { }]"
  }
}
puts $out "end"
close $listed
close $out
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/${mode}_setup.rpt
report_worst_slack -max > $report_dir/${mode}_wns.rpt
report_tns >> $report_dir/${mode}_wns.rpt

if {$mode ne "flow"} {
  exit
}

# ---------------------------------------------------------------- macros
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $report_dir/macros.rpt w]
set core  [$block getCoreArea]
set die   [$block getDieArea]
puts $out [format "die  %.3f %.3f %.3f %.3f" [expr {[$die xMin] / double($dbu)}] \
  [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
puts $out [format "core %.3f %.3f %.3f %.3f" [expr {[$core xMin] / double($dbu)}] \
  [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out [format "macro %s %s %s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [$inst getPlacementStatus] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
puts $out "end"
close $out

# ---------------------------------------------------------------- supplies
# Before legalisation the cells sit off the rails, so only the grid itself
# is checked there; the legal placement also checks every instance.
set grid_args {}
if {[file tail $odb] ni {3_5_place_dp.odb 3_place.odb}} {
  lappend grid_args -floorplanning
}
set out [open $report_dir/supplies.rpt w]
foreach net {VDD VSS} {
  set status [catch {check_power_grid -net $net -error_file $report_dir/grid_$net.rpt {*}$grid_args} message]
  puts $out [format "grid %s %s %s" $net [expr {$status ? "fail" : "pass"}] [string map {"\n" " "} $message]]
}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr pins
    if {[$iterm getNet] eq "NULL"} {
      puts $out "unconnected [$inst getName] [[$iterm getMTerm] getName]"
    } elseif {[[$iterm getNet] getSigType] ne $type} {
      puts $out "misconnected [$inst getName] [[$iterm getMTerm] getName] [[$iterm getNet] getName]"
    }
  }
}
puts $out "supply pins $pins"
puts $out "end"
close $out
