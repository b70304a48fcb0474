# ============================================================================
# eco_route.tcl
# Detailed route of the repaired design, and antenna rounds on it
# ============================================================================
#
# ZGW_ECO_ROUND = 0:  5_4_1_eco_repair.odb -> 5_4_2_eco_route.odb
#   detailed route of the nets without wires on the global route of eco.tcl
# ZGW_ECO_ROUND = N (1 to 5):  the database of round N-1 -> 5_4_(N+2)_eco_antenna_N.odb
#   when nets are over the antenna ratio, one round of repair_antennas on
#   the detailed wires and a detailed route; otherwise the database is
#   written unchanged
#
# Each round is a flow stage of its own with its own database, so that a
# run that stops loses one round only (R23 lost 3 h 10 min when all of
# these ran as one stage). The report of each is eco_route_N.txt.
#
# A route that ends with violations is no result: the stage fails, and its
# database is not written under the name that the next stage reads.
#
# The repair on the global route (eco.tcl) leaves nets over the ratio once
# the detailed router has chosen its layers: 252 nets in R17's sign-off. In
# trial R19a, one round of repair_antennas on R17's routed database (10%
# under the limit) added 481 diodes to 8,317, the detailed router took the
# changed nets in 466 s on 6 threads with no violation, and 18 nets stayed
# over the ratio. Up to five rounds run (R23's three left 282, 18, 1 and
# then 2 nets: the third round's route made a new one); each ends with a detailed route
# that must be clean. (In R13 such a round after a congested first route
# restarted at 101,043 violations; that placement is gone, and R19a's route
# was clean.)

source $::env(SCRIPTS_DIR)/load.tcl
set zgw_dir [file dirname [info script]]

if {![info exists ::env(ZGW_ECO_ROUND)] || ![string is integer -strict $::env(ZGW_ECO_ROUND)]
    || $::env(ZGW_ECO_ROUND) < 0 || $::env(ZGW_ECO_ROUND) > 5} {
  error "eco_route: ZGW_ECO_ROUND must be 0 to 5"
}
set round $::env(ZGW_ECO_ROUND)
proc eco_round_db {round} {
  if {$round == 0} { return $::env(RESULTS_DIR)/5_4_2_eco_route.odb }
  return $::env(RESULTS_DIR)/5_4_[expr {$round + 2}]_eco_antenna_$round.odb
}
if {$round == 0} {
  set eco_in $::env(RESULTS_DIR)/5_4_1_eco_repair.odb
} else {
  set eco_in [eco_round_db [expr {$round - 1}]]
}
set eco_out [eco_round_db $round]

source_env_var_if_exists PLATFORM_TCL
log_cmd read_db $eco_in
# As in eco.tcl: the global route and the router's layers
set_routing_layers -signal met1-met4 -clock met3-met4
if {![grt::have_routes]} {
  error "eco_route: $eco_in holds no global route"
}
set block [ord::get_db_block]

set rpt [open $::env(REPORTS_DIR)/eco_route_$round.txt w]
source [file join $zgw_dir eco_antennas.tcl]

proc eco_detailed_route {rpt drc_file} {
  log_cmd detailed_route -output_drc $drc_file \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -drc_report_iter_step 5 -verbose 1
  if {![design_is_routed]} {
    error "eco_route: nets left unrouted"
  }
  if {![file exists $drc_file]} {
    error "eco_route: no violation report $drc_file"
  }
  set drc_count 0
  set f [open $drc_file]
  foreach line [split [read $f] "\n"] {
    if {[string match "violation type:*" $line]} { incr drc_count }
  }
  close $f
  puts $rpt "detailed-route violations: $drc_count ([file tail $drc_file])"
  flush $rpt
  if {$drc_count > 0} {
    orfs_write_db [file rootname $::eco_out]_failed.odb
    error "eco_route: detailed route ended with $drc_count violations"
  }
}

# The router stops with DRT-1010 (a wire it reads as non-orthogonal) at
# wires that it wrote itself (R14b, R15b): the net that it names loses its
# wires and the route starts again, up to eight times.
proc eco_route_kept_wires {rpt drc_file} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {eco_detailed_route $rpt $drc_file} msg opts]} { return }
    if {$attempt >= 8 || ![string match *DRT-1010* $msg]
        || ![regexp {on net (\S+)} $msg -> name]} {
      return -options $opts $msg
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { return -options $opts $msg }
    odb::dbWire_destroy [$net getWire]
    puts $rpt "detailed route attempt $attempt stopped on DRT-1010: wires of $name removed"
    flush $rpt
  }
}

if {$round == 0} {
  eco_route_kept_wires $rpt $::env(REPORTS_DIR)/5_4_eco_drc.rpt
} else {
  set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_drt_antennas_[expr {$round - 1}].log]
  puts $rpt "nets over the antenna ratio before round $round: $antenna_nets"
  flush $rpt
  if {$antenna_nets > 0} {
    eco_repair_antennas -iterations 1 -ratio_margin 10
    eco_detailed_route $rpt $::env(REPORTS_DIR)/5_4_eco_drc_antenna_$round.rpt
  } else {
    puts $rpt "round $round: nothing to repair, database written unchanged"
  }
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco_drt_antennas_$round.log]
puts $rpt "round $round: [llength [$block getInsts]] instances, $antenna_nets nets over the antenna ratio"
close $rpt
orfs_write_db $eco_out
