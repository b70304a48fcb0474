# ============================================================================
# eco_antennas.tcl
# Antenna diodes on a placed design whose earlier cells stay where they are
# ============================================================================
#
# Sourced by eco.tcl (diodes on the global route) and eco_route.tcl (diodes
# on the detailed route). eco_repair_antennas reports to the open channel
# ::rpt.
#
# repair_antennas legalises its diodes with a detailed placement of every
# cell that is not fixed. In R19 its five iterations moved 499 logic cells
# (up to 16.5 um) and 2,796 diodes of the earlier repair, mostly in the band
# under SRAM banks 0 and 1, while their nets kept the global route of the
# old places; the detailed route then took 64 passes to 47 violations
# there (the first route of the same placement: 17 passes to 0). Every
# placed cell is therefore locked while diodes are added, so that only the
# new diodes are placed, and is released afterwards.
proc eco_lock_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}
proc eco_release_cells {locked} {
  foreach inst $locked { $inst setPlacementStatus PLACED }
}
proc eco_repair_antennas {args} {
  set locked [eco_lock_cells]
  set places {}
  foreach inst $locked { lappend places [$inst getLocation] }
  uplevel 1 [list log_cmd repair_antennas {*}$args]
  set moved 0
  foreach inst $locked place $places {
    if {[$inst getLocation] ne $place} { incr moved }
  }
  eco_release_cells $locked
  puts $::rpt "repair_antennas $args: earlier cells moved $moved"
  flush $::rpt
}
