# ============================================================================
# eco_pass.tcl
# Preparation of a routed database for another pass of the routed repair
# ============================================================================
#
# Input:  ZGW_ECO_PASS_IN (the routed database of the previous pass)
# Output: 5_3_fillcell.odb in this work folder's results, where the next
#         pass's eco_extract.tcl and eco.tcl read it
#
# eco.tcl names the delay cells of the scan chain heads eco_head_N and the
# SRAM output buffers eco_sram_N, with their nets, counting from 0. Those
# of the previous pass are renamed eco_head_pP_N and eco_sram_pP_N (P the
# number of that pass), so that the next pass's names are free.
#
# The global route is then laid again for the whole design, and the
# script checks that every wired net keeps its wire (gcd trial,
# runs/r24_relayout.rst 7). That route did not mend the resizer's stop
# on RSZ-0074 in R24's second pass (net47751, whose route read back from
# the routed guides reached 3 of its 4 pins); the later pass's eco.tcl
# therefore times the nets that it changes on placement estimates.

source $::env(SCRIPTS_DIR)/load.tcl

foreach var {ZGW_ECO_PASS_IN ZGW_ECO_PASS_PREVIOUS} {
  if {![info exists ::env($var)] || $::env($var) eq ""} { error "eco_pass: $var is not set" }
}
set previous $::env(ZGW_ECO_PASS_PREVIOUS)
if {![string is integer -strict $previous] || $previous < 1} {
  error "eco_pass: ZGW_ECO_PASS_PREVIOUS must be a pass number"
}
log_cmd read_db $::env(ZGW_ECO_PASS_IN)
set block [ord::get_db_block]

set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^eco_(head|sram)_([0-9]+)$} $name -> kind index]} {
    set new eco_${kind}_p${previous}_$index
    if {[$block findInst $new] ne "NULL" || ![$inst rename $new]} {
      error "eco_pass: could not rename $name to $new"
    }
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^eco_(head|sram)_net_([0-9]+)$} $name -> kind index]} {
    set new eco_${kind}_p${previous}_net_$index
    if {[$block findNet $new] ne "NULL" || ![$net rename $new]} {
      error "eco_pass: could not rename $name to $new"
    }
    incr renamed
  }
}
puts "eco_pass: $renamed cells and nets of pass $previous renamed"

proc eco_pass_wired {} {
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr wired }
  }
  return $wired
}
set wired_before [eco_pass_wired]
set_routing_layers -signal met1-met4 -clock met3-met4
foreach layer {met1 met2 met3 met4} value {0.20 0.20 0.10 0.10} {
  set_global_routing_layer_adjustment $layer $value
}
log_cmd global_route -allow_congestion -congestion_iterations 30
set wired_after [eco_pass_wired]
if {$wired_after != $wired_before} {
  error "eco_pass: $wired_before nets had wires before the global route, $wired_after after"
}
puts "eco_pass: global route laid again; $wired_after nets keep their wires"
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
