# ============================================================================
# correlate.tcl
# Placement wire estimates against extracted parasitics
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set odb_file    $::env(CORR_ODB)
set spef_file   [expr {[info exists ::env(CORR_SPEF)] ? $::env(CORR_SPEF) : ""}]
set report_file $::env(CORR_REPORT)
set routed      [expr {$spef_file ne ""}]

# ---------------------------------------------------------------- design
read_db $odb_file
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(CONSTRAINTS_DIR)/sukhona_zgw_func.sdc
if {$routed} {
  set_propagated_clock [all_clocks]
}

set scene [sta::cmd_scene]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $report_file w]

proc say {text} {
  puts $::out $text
  puts $text
}

# Wire values in ohm/um and fF/um; the estimator holds them per metre.
proc wire_rc {} {
  set scene $::scene
  return [list \
    [expr {[est::wire_signal_resistance $scene] * 1e-6}] \
    [expr {[est::wire_signal_capacitance $scene] * 1e9}] \
    [expr {[est::wire_clk_resistance $scene] * 1e-6}] \
    [expr {[est::wire_clk_capacitance $scene] * 1e9}]]
}

# ---------------------------------------------------------------- routed length
# Centre-line length of a net's detailed route, in um
proc routed_length {db_net} {
  set wire [$db_net getWire]
  if {$wire eq "NULL"} { return 0.0 }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set last {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION \
        || $opcode == $odb::dbWireDecoder_SHORT} {
      set last {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      set point [$decoder getPoint]
      if {$last ne {}} {
        set length [expr {$length + abs([lindex $point 0] - [lindex $last 0]) \
                                  + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [expr {double($length) / $::dbu}]
}

# ---------------------------------------------------------------- net figures
# Per net: total, pin and wire capacitance in fF, network resistance in
# ohm, and the worst driver-to-load Elmore delay in ps. Placement
# estimates hold no resistor network, so their resistance is the Steiner
# length times the wire value, filled in by the caller.
proc net_figures {net} {
  set scene $::scene
  set total [expr {[$net capacitance $scene max] * 1e15}]
  set pin   [expr {[$net pin_capacitance $scene max] * 1e15}]
  set wire  [expr {[$net wire_capacitance $scene max] * 1e15}]
  set resistance [rsz::sum_parasitic_network_resist $net]
  set elmore 0.0
  foreach driver [sta::net_driver_pins $net] {
    foreach load [sta::net_load_pins $net] {
      foreach edge {rise fall} {
        set delay [sta::find_elmore $driver $load $edge max]
        if {$delay ne "" && $delay * 1e12 > $elmore} { set elmore [expr {$delay * 1e12}] }
      }
    }
  }
  return [list $total $pin $wire $resistance $elmore]
}

proc measure {pass} {
  foreach name $::selected {
    set ::figures($pass,$name) [net_figures $::net_object($name)]
  }
  set ::slack($pass) [list [sta::worst_slack -max] [sta::total_negative_slack -max] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  foreach pin $::worst_endpoints {
    set ::endpoint_slack($pass,[get_full_name $pin]) [get_property $pin slack_max]
  }
}

# Wire capacitance of every signal net, for the whole-design aggregate
proc signal_wire_sum {} {
  set sum 0.0
  foreach name $::signal_all {
    set sum [expr {$sum + [$::net_object($name) wire_capacitance $::scene max]}]
  }
  return [expr {$sum * 1e15}]
}

# ---------------------------------------------------------------- net classes
set clock_nets  {}
set signal_all  {}
set unmatched   0
foreach db_net [$block getNets] {
  set type [$db_net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  set name [$db_net getName]
  set net  [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} {
    incr unmatched
    continue
  }
  set net_object($name) $net
  set db_object($name)  $db_net
  if {$type eq "CLOCK"} {
    lappend clock_nets $name
  } else {
    lappend signal_all $name
  }
}

# ---------------------------------------------------------------- first reading
# Routed database: the extracted wires pick the nets (200 worst setup
# paths, 300 largest loads). Placed database: the stock estimate does.
if {$routed} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

set path_nets {}
set worst_endpoints {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 200 \
                    -endpoint_path_count 1 -sort_by_slack] {
  if {[llength $worst_endpoints] < 20} { lappend worst_endpoints [$path_end pin] }
  foreach pin [[$path_end path] pins] {
    set net [$pin net]
    if {$net ne "NULL" && $net ne ""} { lappend path_nets [get_full_name $net] }
  }
}
set path_nets [lsort -unique $path_nets]

set loads {}
foreach name $signal_all {
  lappend loads [list $name [$net_object($name) capacitance $scene max]]
}
set heavy_nets {}
foreach entry [lrange [lsort -real -decreasing -index 1 $loads] 0 299] {
  lappend heavy_nets [lindex $entry 0]
}

set clock_set [dict create]
foreach name $clock_nets { dict set clock_set $name 1 }
set signal_selected {}
foreach name [lsort -unique [concat $path_nets $heavy_nets]] {
  if {![dict exists $clock_set $name] && [info exists net_object($name)]} {
    lappend signal_selected $name
  }
}
set selected [concat $signal_selected $clock_nets]
set database_clock_count [llength $clock_nets]

# A net whose pin box overlaps an SRAM can't be routed along its Steiner
# tree, because the macros block met1 to met4.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [$inst getBBox] }
}
foreach name $selected {
  if {$routed} { set length($name) [routed_length $db_object($name)] }
  set box [$db_object($name) getTermBBox]
  set hpwl($name) [expr {double([$box dx] + [$box dy]) / $dbu}]
  set over_sram($name) 0
  foreach macro $macro_boxes {
    if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] \
        && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
      set over_sram($name) 1
      break
    }
  }
}

if {$routed} {
  measure extracted
  set wire_sum(extracted) [signal_wire_sum]
}

# ---------------------------------------------------------------- Steiner length
# With one value for both classes the estimate's wire capacitance is the
# Steiner length times that value.
lassign [wire_rc] stock_signal_r stock_signal_c stock_clock_r stock_clock_c
set_wire_rc -signal -resistance [expr {$stock_signal_r / 1000.0}] -capacitance [expr {$stock_signal_c / 1000.0}]
set_wire_rc -clock  -resistance [expr {$stock_signal_r / 1000.0}] -capacitance [expr {$stock_signal_c / 1000.0}]
estimate_parasitics -placement
set steiner_sum_all 0.0
foreach name $signal_all {
  set steiner_sum_all [expr {$steiner_sum_all \
    + [$net_object($name) wire_capacitance $scene max] * 1e15 / $stock_signal_c}]
}
foreach name $selected {
  set steiner($name) [expr {[$net_object($name) wire_capacitance $scene max] * 1e15 / $stock_signal_c}]
  if {!$routed} { set length($name) $steiner($name) }
}

# ---------------------------------------------------------------- stock estimate
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
measure stock
set wire_sum(stock) [signal_wire_sum]

# The estimator takes the clock value only for nets that the timer holds
# to be clock nets, which leaves out some nets that the database marks as
# clock. Each net is classed by the value that its estimate carries.
set clock_set [dict create]
set signal_selected {}
set clock_nets {}
foreach name $selected {
  set wire [lindex $figures(stock,$name) 2]
  if {$steiner($name) > 0.0 && abs($wire / $steiner($name) - $stock_clock_c) \
        < abs($wire / $steiner($name) - $stock_signal_c)} {
    dict set clock_set $name 1
    lappend clock_nets $name
  } else {
    lappend signal_selected $name
  }
}
set marked_signal [expr {$database_clock_count - [llength $clock_nets]}]

proc fill_resistance {pass signal_r clock_r} {
  foreach name $::selected {
    set per_um [expr {[dict exists $::clock_set $name] ? $clock_r : $signal_r}]
    lset ::figures($pass,$name) 3 [expr {$::steiner($name) * $per_um}]
  }
}
fill_resistance stock $stock_signal_r $stock_clock_r

# ---------------------------------------------------------------- fitted values
# Capacitance is fitted as the extracted wire capacitance per um of
# Steiner length, so it carries the routes' detours. Resistance is fitted
# on Elmore delay and not on summed resistance, because every sink's via
# stack and pin access add to the extracted sum without lying on the path
# to most loads. Both fits take the nets of 100 um and longer, since
# shorter nets are mostly pin access and carry little of the delay.
proc long_nets_of {names} {
  return [lmap name $names {expr {$::length($name) >= 100.0 ? $name : [continue]}}]
}

proc fit_capacitance {names} {
  set steiner 0.0
  set capacitance 0.0
  foreach name [long_nets_of $names] {
    set steiner     [expr {$steiner + $::steiner($name)}]
    set capacitance [expr {$capacitance + [lindex $::figures(extracted,$name) 2]}]
  }
  return [expr {$capacitance / $steiner}]
}

proc elmore_ratio {pass names} {
  set estimate 0.0
  set extracted 0.0
  foreach name [long_nets_of $names] {
    set estimate  [expr {$estimate + [lindex $::figures($pass,$name) 4]}]
    set extracted [expr {$extracted + [lindex $::figures(extracted,$name) 4]}]
  }
  return [expr {$extracted / $estimate}]
}

# set_wire_rc takes the Liberty units, kohm and pF per um.
proc apply_wire_rc {signal_r signal_c clock_r clock_c} {
  set_wire_rc -signal -resistance [expr {$signal_r / 1000.0}] -capacitance [expr {$signal_c / 1000.0}]
  set_wire_rc -clock  -resistance [expr {$clock_r / 1000.0}]  -capacitance [expr {$clock_c / 1000.0}]
  estimate_parasitics -placement
}

if {[info exists ::env(CORR_WIRE_RC)] && $::env(CORR_WIRE_RC) ne ""} {
  lassign $::env(CORR_WIRE_RC) fit_signal_r fit_signal_c fit_clock_r fit_clock_c
} elseif {$routed} {
  set fit_signal_c [fit_capacitance $signal_selected]
  set fit_clock_c  [fit_capacitance $clock_nets]
  apply_wire_rc $stock_signal_r $fit_signal_c $stock_clock_r $fit_clock_c
  measure trial
  set fit_signal_r [expr {$stock_signal_r * [elmore_ratio trial $signal_selected]}]
  set fit_clock_r  [expr {$stock_clock_r * [elmore_ratio trial $clock_nets]}]
} else {
  error "correlate: a placed database needs CORR_WIRE_RC"
}

apply_wire_rc $fit_signal_r $fit_signal_c $fit_clock_r $fit_clock_c
measure fitted
set wire_sum(fitted) [signal_wire_sum]
lassign [wire_rc] fitted_signal_r fitted_signal_c fitted_clock_r fitted_clock_c
fill_resistance fitted $fitted_signal_r $fitted_clock_r

# ---------------------------------------------------------------- report
say "Placement estimates against extraction, [file tail $odb_file]"
if {$routed} { say "extracted parasitics [file tail $spef_file]" }
say "slow corner, sukhona_zgw_func.sdc, [expr {$routed ? "propagated" : "ideal"}] clocks"
if {!$routed} { say "no routes: the routed column and the length bands hold the Steiner length" }
say ""
say "wire values (ohm/um, fF/um)     signal R  signal C   clock R   clock C"
say [format "stock (setRC.tcl)              %8.4f  %8.4f  %8.4f  %8.4f" \
  $stock_signal_r $stock_signal_c $stock_clock_r $stock_clock_c]
say [format "fitted                         %8.4f  %8.4f  %8.4f  %8.4f" \
  $fitted_signal_r $fitted_signal_c $fitted_clock_r $fitted_clock_c]
say ""
say "nets: [llength $path_nets] on the 200 worst setup paths, [llength $heavy_nets]\
  largest loads, [llength $signal_selected] signal nets in all, [llength $clock_nets] clock nets,\
  $unmatched database nets not found by the timer;\
  $marked_signal nets marked as clock in the database are estimated as signal nets"

proc band_of {length} {
  if {$length < 100.0} { return "<100" }
  if {$length < 300.0} { return "100-300" }
  if {$length < 1000.0} { return "300-1000" }
  return ">1000"
}

# One line per length band: sums over the band's nets. Lengths in um,
# capacitance in fF, resistance in ohm, Elmore delay in ps.
proc band_table {title estimate reference names} {
  if {$names eq {}} return
  say ""
  say "$title: $estimate against $reference"
  say [format "%-9s %5s %9s %9s %9s %6s %8s %9s %9s %5s %8s %8s %5s %8s %8s %5s" \
    band nets HPWL Steiner routed r/S "pin C" "wire C" "wire C" ratio R R ratio \
    Elmore Elmore ratio]
  say [format "%-9s %5s %9s %9s %9s %6s %8s %9s %9s %5s %8s %8s %5s %8s %8s %5s" \
    "" "" um um um "" "" est ref "" est ref "" est ref ""]
  foreach band {<100 100-300 300-1000 >1000 all "over SRAM" clear} {
    set count 0
    foreach key {hpwl routed steiner pin wire_est wire_ref r_est r_ref d_est d_ref} { set sum($key) 0.0 }
    foreach name $names {
      switch -- $band {
        all          {}
        "over SRAM"  { if {!$::over_sram($name)} continue }
        clear        { if {$::over_sram($name)} continue }
        default      { if {[band_of $::length($name)] ne $band} continue }
      }
      incr count
      lassign $::figures($estimate,$name)  - pin wire_est r_est d_est
      lassign $::figures($reference,$name) - - wire_ref r_ref d_ref
      set sum(hpwl)     [expr {$sum(hpwl) + $::hpwl($name)}]
      set sum(routed)   [expr {$sum(routed) + $::length($name)}]
      set sum(steiner)  [expr {$sum(steiner) + $::steiner($name)}]
      foreach key {pin wire_est wire_ref r_est r_ref d_est d_ref} {
        set sum($key) [expr {$sum($key) + [set $key]}]
      }
    }
    if {$count == 0} continue
    say [format "%-9s %5d %9.0f %9.0f %9.0f %6.2f %8.1f %9.1f %9.1f %5.2f %8.0f %8.0f %5.2f %8.1f %8.1f %5.2f" \
      $band $count $sum(hpwl) $sum(steiner) $sum(routed) [expr {$sum(routed) / max($sum(steiner), 1e-9)}] \
      $sum(pin) $sum(wire_est) $sum(wire_ref) [expr {$sum(wire_ref) / max($sum(wire_est), 1e-9)}] \
      $sum(r_est) $sum(r_ref) [expr {$sum(r_ref) / max($sum(r_est), 1e-9)}] \
      $sum(d_est) $sum(d_ref) [expr {$sum(d_ref) / max($sum(d_est), 1e-9)}]]
  }
}

if {$routed} {
  foreach pass {stock fitted} {
    band_table "signal nets" $pass extracted $signal_selected
    band_table "clock nets"  $pass extracted $clock_nets
  }
  say ""
  say [format "all %d nets not marked as clock, wire C (fF): stock %.0f, fitted %.0f, extracted %.0f;\
    Steiner %.0f um" [llength $signal_all] $wire_sum(stock) $wire_sum(fitted) \
    $wire_sum(extracted) $steiner_sum_all]
} else {
  band_table "signal nets" fitted stock $signal_selected
  band_table "clock nets"  fitted stock $clock_nets
}

# ---------------------------------------------------------------- largest differences
# Selected nets whose extracted load exceeds the fitted estimate most
if {$routed} {
  set differences {}
  foreach name $selected {
    set crossing [expr {$over_sram($name) ? "yes" : "no"}]
    lassign $figures(fitted,$name) load_est - - - delay_est
    lassign $figures(extracted,$name) load_ref - - - delay_ref
    set driver [$db_object($name) getFirstOutput]
    set cell [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
    lappend differences [list $name [expr {$load_ref - $load_est}] $load_est $load_ref \
      $steiner($name) $length($name) $delay_est $delay_ref [string map {sky130_fd_sc_hd__ ""} $cell] $crossing]
  }
  say ""
  say "largest extracted loads over the fitted estimate (fF, um, ps)"
  say [format "%-32s %8s %8s %8s %8s %8s %8s  %-8s %s" net "load est" "load ref" Steiner routed \
    "Elm est" "Elm ref" driver "box over SRAM"]
  foreach entry [lrange [lsort -real -decreasing -index 1 $differences] 0 14] {
    lassign $entry name - load_est load_ref span routed_span delay_est delay_ref cell crossing
    say [format "%-32s %8.1f %8.1f %8.0f %8.0f %8.1f %8.1f  %-8s %s" [string range $name 0 31] \
      $load_est $load_ref $span $routed_span $delay_est $delay_ref $cell $crossing]
  }
}

# ---------------------------------------------------------------- slack
set passes [expr {$routed ? {stock fitted extracted} : {stock fitted}}]
say ""
say "worst setup slack (ns)   [join [lmap pass $passes {format %10s $pass}] {}]"
say [format "%-24s %s" "design worst" [join [lmap pass $passes {format %10.3f [lindex $slack($pass) 0]}] {}]]
say [format "%-24s %s" "design total" [join [lmap pass $passes {format %10.1f [lindex $slack($pass) 1]}] {}]]
say [format "%-24s %s" "slew violations" [join [lmap pass $passes {format %10d [lindex $slack($pass) 2]}] {}]]
say [format "%-24s %s" "capacitance violations" [join [lmap pass $passes {format %10d [lindex $slack($pass) 3]}] {}]]
foreach pin $worst_endpoints {
  set pin [get_full_name $pin]
  say [format "%-24s %s" [string range $pin 0 23] \
    [join [lmap pass $passes {format %10.3f $endpoint_slack($pass,$pin)}] {}]]
}

# ---------------------------------------------------------------- long nets
# Nets that the fitted estimate puts over 0.15 pF or 1,000 um of Steiner
# length, largest load first. Ideal clock nets carry no wire estimate and
# are left out.
set long_nets {}
foreach name $signal_all {
  set net $net_object($name)
  if {[$net wire_capacitance $scene max] == 0.0} continue
  set load [expr {[$net capacitance $scene max] * 1e15}]
  set span [expr {[$net wire_capacitance $scene max] * 1e15 / $fitted_signal_c}]
  if {$load > 150.0 || $span > 1000.0} {
    set driver [$db_object($name) getFirstOutput]
    set cell [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
    lappend long_nets [list $name $load $span $cell [llength [sta::net_load_pins $net]]]
  }
}
set long_nets [lsort -real -decreasing -index 1 $long_nets]
set over_load 0
set over_length 0
foreach entry $long_nets {
  if {[lindex $entry 1] > 150.0} { incr over_load }
  if {[lindex $entry 2] > 1000.0} { incr over_length }
}
say ""
say "fitted estimate: $over_load signal nets over 150 fF, $over_length over 1000 um of Steiner length"
say [format "%-40s %9s %9s %6s  %s" net "load fF" "Steiner" loads driver]
foreach entry [lrange $long_nets 0 24] {
  lassign $entry name load span cell fanout
  say [format "%-40s %9.1f %9.0f %6d  %s" [string range $name 0 39] $load $span $fanout $cell]
}

say ""
say [format "buffered wire length limit at the fitted values: %.0f um" \
  [expr {[rsz::find_max_wire_length] * 1e6}]]
close $out
