# ============================================================================
# eco.tcl
# Repair on the routed database, timed with extracted parasitics
# ============================================================================
#
# Input:  5_3_fillcell.odb (detailed route and filler cells), and its
#         extraction at each corner (eco_extract.tcl)
# Output: 5_4_1_eco_repair.odb (repaired, global route and antenna diodes,
#         no wire on the nets that the repair touched), and the report eco.txt in the reports folder
#
# The flow repairs setup only down to -1.5 ns at global route
# (grt_layers.tcl), because global-route parasitics read about 1 ns better
# than the extracted layout (run R13: -1.497 ns there, -2.454 ns on the
# final SPEF). This stage reads the extracted routed wires for every
# corner, and then repairs slew, capacitance, setup and hold where the
# extracted layout shows them. Cells that the repair does not touch keep
# their place. The wires of the nets that the repair touched are removed,
# the global route is brought up to date and given antenna diodes;
# eco_route.tcl lays those nets again and repairs the antennas that the
# wires leave, and eco_fill.tcl puts the filler cells back.
#
# The typical corner is loaded here as well as the slow and the fast one,
# since sign-off found hold misses at the typical corner alone (run R13:
# func -0.011 ns, shift -0.066 ns).

source $::env(SCRIPTS_DIR)/load.tcl
set zgw_dir [file dirname [info script]]

set eco_in   $::env(RESULTS_DIR)/5_3_fillcell.odb
set eco_out  $::env(RESULTS_DIR)/5_4_1_eco_repair.odb
set eco_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
set eco_rpt  $::env(REPORTS_DIR)/eco.txt
set eco_corners {slow typ fast}

# ---------------------------------------------------------------- design
set ::env(CORNERS) $eco_corners
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $eco_in
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
source [file join $zgw_dir cell_padding.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- parasitics
# eco_extract.tcl, run in a process of its own before this one, extracted
# each corner from the same database as sign-off extracts. The extraction
# stays out of this session, so that the wires that the detailed router
# reads again are those it wrote: the routed repairs of R14b and R15b,
# which extracted in the session that then routed on kept wires, stopped
# on DRT-1010 at wires the router had written and laid new wires against
# wires it did not track (1.7 million violations after the first pass),
# while R23's antenna rounds, with no extraction in their session, routed
# changed nets among kept wires to 0 violations.
foreach corner $eco_corners {
  set spef [file rootname $eco_spef]_$corner.spef
  if {![file exists $spef]} { error "eco: no extraction $spef (eco_extract.tcl)" }
  log_cmd read_spef -corner $corner $spef
}

# ---------------------------------------------------------------- constraints
# Port budgets count from the mean arrival of the routed tree, measured
# with the extracted wires read above.
set ::clock_tree_built 1
log_cmd read_sdc $::env(ZGW_FLOW_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- report
set rpt [open $eco_rpt w]

proc eco_cap_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators -format end
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc eco_report {rpt title} {
  puts $rpt "== $title"
  foreach corner $::eco_corners {
    set setup [sta::worst_slack -corner $corner -max]
    set hold  [sta::worst_slack -corner $corner -min]
    set tns   [sta::total_negative_slack -corner $corner -max]
    puts $rpt [format "%-5s setup worst %8.3f ns  total %10.3f ns   hold worst %8.3f ns" \
      $corner $setup $tns $hold]
  }
  # sta::max_fanout_violation_count crashes here (no fanout limit is set).
  puts $rpt [format "slew violations %d, capacitance violations %d" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $rpt "capacitance violators: [lrange [eco_cap_violators] 0 9]"
  puts $rpt "instances [llength [[ord::get_db_block] getInsts]]"
  flush $rpt
}
eco_report $rpt "routed database, extracted parasitics"

# ---------------------------------------------------------------- snapshot
# Cell masters and places, and each net's pins, before any change
proc eco_snapshot {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [eco_snapshot] cells_before nets_before

# ---------------------------------------------------------------- detour chains
# Wire-buffer chains that the repair at global route laid along a detour
# (eco_chains.tcl): those that span up to 150 um lose their buffers, and
# longer ones are laid on the straight line from source to load. Their
# antenna diodes go before the incremental route starts, and the buffers
# after, so that the router routes the changed nets again. R20's routed
# database (the same as R21's) held 74 chains of 524 buffers, bank 3's
# read data round its SRAM among them; in trial R21a the incremental
# route took the joined read-data nets straight from pin to register.
source [file join $zgw_dir eco_chains.tcl]
set eco_chains [eco_detour_chains 3 200]
lassign [eco_split_chains $eco_chains 150] chains_short chains_long
puts $rpt "detour chains: [llength $eco_chains] ([llength $chains_short] up to 150 um, [llength $chains_long] longer)"
puts $rpt "antenna diodes removed from their nets: [eco_remove_chain_diodes $eco_chains]"

remove_fillers
set_routing_layers -signal met1-met4 -clock met3-met4
foreach layer {met1 met2 met3 met4} value {0.20 0.20 0.10 0.10} {
  set_global_routing_layer_adjustment $layer $value
}
log_cmd global_route -start_incremental -allow_congestion


lassign [eco_remove_chain_buffers $chains_short] chain_removed chain_left
puts $rpt "chain buffers removed: $chain_removed (chains left for a port: $chain_left)"
puts $rpt "chain buffers laid on a straight line: [eco_straighten_chains $chains_long]"
flush $rpt

# insert_buffer legalises its cell once the resizer estimates on the
# global route, and stopped on SIGFPE (dpl::Opendp::pointOffMacro) while
# the detailed placer had no grid (trial R15b): one detailed placement
# with every cell locked builds the grid and moves nothing.
source [file join $zgw_dir eco_antennas.tcl]
set grid_locked [eco_lock_cells]
log_cmd detailed_placement
eco_release_cells $grid_locked

# Nets that the repair creates or changes have no extracted parasitics.
# Without an estimate of its own the resizer times them with the Liberty
# wire load (EST-0027), about 0.3 fF for a two-pin net, so that it sized
# new buffers for bare pins: in R23 a clkbuf_1 (load_slew47625) came to
# drive 15 loads over 663 um, 236.5 fF, and sign-off's extraction of the
# rerouted design read -3.353 ns at ss where this stage had estimated
# +0.047 ns. The global route gives the estimate for changed nets; the
# extracted wires are read again for every net that keeps its route.
# The estimate follows the chain edits above, since the resizer refuses
# to work while nets changed after an estimate wait for one (EST-0104).
#
# A later pass (ZGW_ECO_ESTIMATE=placement, flow/pnr.mk) reads a database
# that the detailed router wrote after an earlier pass, whose guides it
# has patched for pin access (li1 boxes, met1 spans beside the pins). The
# resizer's estimate from the global route read back from such guides
# stopped R24's second pass on RSZ-0074 at nets whose route reached 3 of
# 4 pins (net47751) and 1 of 2 (net46948), and neither a global route of
# the whole design nor ending the incremental route mended it. That pass
# therefore times the nets that it makes or changes on placement
# estimates with the wire values fitted to extraction (wire_rc.tcl),
# which need no global route; the incremental global route still lays
# the guides of the nets that the repair touched.
set eco_estimate global_routing
if {[info exists ::env(ZGW_ECO_ESTIMATE)] && $::env(ZGW_ECO_ESTIMATE) ne ""} {
  set eco_estimate $::env(ZGW_ECO_ESTIMATE)
}
if {$eco_estimate ni {global_routing placement}} {
  error "eco: ZGW_ECO_ESTIMATE must be global_routing or placement, not $eco_estimate"
}
if {$eco_estimate eq "placement"} {
  source [file join $zgw_dir wire_rc.tcl]
}
puts $rpt "nets that the repair makes or changes are timed on the estimate: $eco_estimate"
log_cmd estimate_parasitics -$eco_estimate
foreach corner $eco_corners {
  log_cmd read_spef -corner $corner [file rootname $eco_spef]_$corner.spef
}

# insert_buffer crashes (odb makeNewName) unless the new cell and net are
# named, so every call below names them.

# ---------------------------------------------------------------- chain heads
# Each scan_in port drives the first flop of its chain. Shift mode budgets
# the port from the mean clock arrival with no minimum delay outside, so a
# head flop clocked later than the mean misses hold at the typical corner
# (run R13: scan_in[5] to u_regfile.statistics[13], -0.066 ns). The flow
# SDC leaves the scan ports' hold to shift mode, so the repair below can't
# see it: each head gets a delay cell. The shift paths have 30 ns.
proc eco_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} { error "eco: no pin $name" }
  return $pin
}
proc eco_net {name} {
  set net [sta::find_net $name]
  if {$net eq "" || $net eq "NULL"} { error "eco: no net $name" }
  return $net
}
set heads 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    log_cmd insert_buffer \
      -load_pins [eco_pin "[$inst getName]/[[$iterm getMTerm] getName]"] \
      -buffer_cell sky130_fd_sc_hd__dlygate4sd3_1 \
      -buffer_name eco_head_$heads -net_name eco_head_net_$heads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr heads
  }
}
puts $rpt "chain heads given a delay cell: $heads"

# ---------------------------------------------------------------- SRAM outputs
# The SRAM outputs' Liberty limit is 27.56 fF; run R13 had 23 of them at
# up to 151.7 fF, which the flow's repair left, and their slew of up to
# 3.8 ns reached the cells behind them. Each such output gets a buffer at
# its pin.
# The timing report names pins without the escapes that the database keeps
# in its instance names (g_bank[2] against g_bank\[2\]), so the macros are
# looked up by their unescaped names. Until R18 this look-up used the
# escaped name, missed every bank, and buffered 2 of 34 violating outputs
# without a word; a violating pin on an SRAM that is not found now stops
# the stage.
set eco_macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set eco_macros [string map {\\ {}} [$inst getName]] $inst
  }
}
set sram_outputs 0
foreach pin [eco_cap_violators] {
  set inst_name [file dirname $pin]
  if {![dict exists $eco_macros $inst_name]} {
    if {[string match *u_sram $inst_name]} {
      error "eco: capacitance violator $pin names no macro of the database"
    }
    continue
  }
  set inst [dict get $eco_macros $inst_name]
  set iterm [$inst findITerm [file tail $pin]]
  if {$iterm eq "NULL"} { error "eco: no pin [file tail $pin] on $inst_name" }
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  log_cmd insert_buffer -net [eco_net [$net getName]] \
    -buffer_cell sky130_fd_sc_hd__buf_4 -location [list $x $y] \
    -buffer_name eco_sram_$sram_outputs -net_name eco_sram_net_$sram_outputs
  incr sram_outputs
}
puts $rpt "SRAM outputs given a buffer: $sram_outputs"

# ---------------------------------------------------------------- clock balance
# The tree step balances the stem trees on placement estimates. On the
# routed stem tree of R18 (repair's extraction) the region means differed
# by up to 0.28 ns and skew at ss was 0.832 ns. The same padding and root
# trims run again here on the extracted latencies that are loaded, before
# the repair, so that the repair times the balanced tree. Only delay is
# added, in front of the early stems and group roots.
proc eco_clock_pads {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_stem_pad_* [$inst getName]]} { incr count }
  }
  return $count
}
set pads_before [eco_clock_pads]
set stem_extracted 1
source [file join $zgw_dir cts_stem_balance.tcl]
eco_report $rpt "after the clock balance on extracted latencies"
puts $rpt "clock delay cells added: [expr {[eco_clock_pads] - $pads_before}]"

# ---------------------------------------------------------------- repair
# A net whose pins the edits above moved keeps the global route of its
# old pins until the incremental route ends, and the resizer stops with
# RSZ-0074 when it estimates such a net (R24's second pass: net47751,
# route to 3 of its 4 pins). On that error the incremental route is ended
# and started again, which lays those nets anew, the estimate and the
# extraction are read again, and the repair runs once more. Where the
# error does not come, nothing differs.
proc eco_repair {args} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {uplevel 1 [list log_cmd {*}$args]} msg opts]} { return }
    if {$attempt >= 3 || ![string match *RSZ-0074* $msg]} { return -options $opts $msg }
    puts $::rpt "[lindex $args 0] stopped on RSZ-0074 (attempt $attempt): global route brought up to date"
    flush $::rpt
    log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 10
    log_cmd global_route -start_incremental -allow_congestion
    log_cmd estimate_parasitics -$::eco_estimate
    foreach corner $::eco_corners {
      log_cmd read_spef -corner $corner [file rootname $::eco_spef]_$corner.spef
    }
  }
}
eco_repair repair_design -slew_margin 10 -cap_margin 10 -verbose
eco_report $rpt "after repair_design"

eco_repair repair_timing -setup -setup_margin 0.2 -repair_tns 50 -verbose
eco_report $rpt "after setup repair"

eco_repair repair_timing -hold -hold_margin 0.05 -verbose
eco_report $rpt "after hold repair"

# ---------------------------------------------------------------- legalise
# Unchanged cells are locked, so that only new, resized and moved cells
# move. Until R21a a moved cell of the same master was locked too.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
log_cmd detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ---------------------------------------------------------------- changes
lassign [eco_snapshot] cells_after nets_after
set changed_cells {}
dict for {name now} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    lappend changed_cells $name
  }
}
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
puts $rpt "cells new, resized or moved: [llength $changed_cells]"
puts $rpt "nets whose pins changed or whose cells changed: [dict size $touched]"
flush $rpt

log_cmd global_route -end_incremental -allow_congestion -congestion_iterations 10

# ---------------------------------------------------------------- wires
# The wires of the nets that the repair touched are removed, and
# eco_route.tcl lays those nets again on the global route that the
# incremental route above brought up to date, among the wires that every
# other net keeps from the detailed route. The antenna rounds route so as
# well (R23's first round: 563 diodes, 22 passes to 0 violations, 1 h 37).
# Removing every signal wire instead cost R23 a reroute of 2 h 32 min and
# timed the whole design on wires that the repair had not seen.
set removed 0
dict for {name one} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr kept }
}
puts $rpt "signal wires removed: $removed (nets that keep their wires: $kept)"

# ---------------------------------------------------------------- antennas
# As in grt_antennas.tcl, with the same margin (30% under the limit). In
# trial R14e a margin of 50% added 11,338 diodes to R14's 9,217, and its
# detailed route ended with 65 shorts, every one on seven long nets that
# cross u_ctx_state.u_sram and carry up to 30 diodes each
# (runs/r14_routed_eco.rst). With other nets' wires in the database, the
# repair judges the nets without wires on wires made from their global
# route and leaves those wires in the database; the detailed router then
# reads them as routing and stops (DRT-1231 on a routed copy of the stock
# gcd design, runs/r24_relayout.rst 2). Those wires are removed again.
source [file join $zgw_dir eco_antennas.tcl]
set bare {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} { lappend bare $net }
}
# One iteration: a later one would judge the nets that the first gave a
# diode (and whose wires it removed) on wires made from the global route
# as well, which the loop below does not know.
eco_repair_antennas -iterations 1 -ratio_margin 30 -allow_congestion
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/eco_grt_antennas.log
set guide_wires 0
foreach net $bare {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr guide_wires
  }
}
set bare_after 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} { incr bare_after }
}
puts $rpt "wires that the antenna repair made from the global route, removed: $guide_wires"
puts $rpt "nets without wires for the detailed route: $bare_after"
puts $rpt "instances after the antenna repair [llength [$block getInsts]]"
flush $rpt

# ---------------------------------------------------------------- result
# The repaired design with its global route and antenna diodes, and no
# signal wire. eco_route.tcl routes it; each later step is a stage of its
# own with a database of its own, so that a stop loses one step only.
close $rpt
orfs_write_db $eco_out
