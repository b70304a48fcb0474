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
# number of that pass), so that the next pass's names are free. Nothing
# else changes; the wires stay as the router wrote them.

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
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
