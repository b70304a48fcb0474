# ============================================================================
# group_path.tcl
# The stem path of chosen group roots, stage by stage, at the slow corner
# ============================================================================
#
# Run as group_latency.tcl runs, with PROBE_ODB, PROBE_SPEF (slow-corner
# extraction; placement estimates when empty), PROBE_GROUPS (group root
# names, space-separated) and PROBE_OUT. For each group one line a cell
# from the regional gate down to the root: cell, master, location in um,
# nominal arrival at its input at ss in ns (midpoint of early and late,
# rise), the cell's delay to the next cell's input (cell and wire), and
# the driven net's fanout and pin-to-pin span (half perimeter) in um.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach var {PROBE_ODB PROBE_OUT PROBE_GROUPS} {
  if {![info exists ::env($var)]} { error "group_path: $var is not set" }
}
read_db $::env(PROBE_ODB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/sukhona_zgw_func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(PROBE_SPEF)] && $::env(PROBE_SPEF) ne ""} {
  read_spef -corner slow $::env(PROBE_SPEF)
} else {
  estimate_parasitics -placement
}
sta::worst_slack_cmd max
source [file join [file dirname [info script]] .. .. flow scripts clock_sinks.tcl]

# As sink_latency (clock_sinks.tcl), at either transition of the pin:
# past an inverter the rising clock edge arrives as a falling one.
proc pin_arrival {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "group_path: no pin $name" }
  set early ""; set late ""
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner path_clock]} continue
          if {$corner ne "slow" || $path_clock ne "core_clk"} continue
          set time [$path arrival]
          if {$side eq "min" && ($early eq "" || $time < $early)} { set early $time }
          if {$side eq "max" && ($late eq "" || $time > $late)} { set late $time }
        }
        $paths finish
      }
    }
  }
  if {$early eq "" || $late eq ""} { error "group_path: no latency at $name" }
  return [expr {($early + $late) / 2 * 1e9}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PROBE_OUT) w]
foreach group $::env(PROBE_GROUPS) {
  set inst [$block findInst $group]
  if {$inst eq "NULL"} { error "group_path: no instance $group" }
  set path [list $inst]
  while 1 {
    set driver ""
    foreach iterm [[[[lindex $path 0] findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set path [linsert $path 0 $driver]
    if {[regexp {__s?dlclkp_} [[$driver getMaster] getName]]} break
  }
  puts $out "== $group"
  set previous ""
  foreach cell $path {
    set master [[$cell getMaster] getName]
    set input [expr {[regexp {dlclkp} $master] ? "CLK" : "A"}]
    set arrival [pin_arrival "[$cell getName]/$input"]
    set output [expr {[regexp {dlclkp} $master] ? "GCLK" : ([$cell findITerm Y] ne "NULL" ? "Y" : "X")}]
    set net [[$cell findITerm $output] getNet]
    set xs {}; set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if {$ok} { lappend xs $x; lappend ys $y }
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    lassign [$cell getLocation] x y
    set step [expr {$previous eq "" ? "" : [format %.3f [expr {$arrival - $previous}]]}]
    puts $out [format "%-32s %-34s %6.0f %6.0f %7.3f %7s %3d %6.0f" [$cell getName] $master \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $arrival $step \
      [expr {[llength [$net getITerms]] - 1}] $span]
    set previous $arrival
  }
}
close $out
puts "group_path: written to $::env(PROBE_OUT)"
