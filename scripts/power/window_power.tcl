# ============================================================================
# window_power.tcl
# Power of one activity window at the typical corner
# ============================================================================

# ---------------------------------------------------------------- libraries
read_liberty $::env(POWER_CELL_LIB)
foreach library $::env(POWER_SRAM_LIBS) {
  read_liberty $library
}

# ---------------------------------------------------------------- design
read_verilog $::env(POWER_NETLIST)
link_design sukhona_zgw
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
}

# ---------------------------------------------------------------- activity
read_vcd -scope $::env(POWER_VCD_SCOPE) $::env(POWER_VCD)
puts "POWER annotation"
report_activity_annotation -report_unannotated

# ---------------------------------------------------------------- power
puts "POWER report"
report_power -digits 6
puts "POWER done"
