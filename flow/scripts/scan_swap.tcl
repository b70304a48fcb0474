# ============================================================================
# scan_swap.tcl
# Flops to their scan twins
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# ---------------------------------------------------------------- swap
# dbInst swapMaster needs equal pin lists, so each flop is rebuilt under its
# own name on the twin master (dfrtp to sdfrtp, dfxtp to sdfxtp, and so on).
# SCD loops back to Q until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(df\w+|edf\w+)$} [$master getName] -> base]} continue
  set twin [$db findMaster sky130_fd_sc_hd__s$base]
  if {$twin eq "NULL"} {
    utl::error FLW 921 "no scan twin for [$master getName] ([$inst getName])"
  }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[$iterm getNet] ne "NULL" && $type ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable

  set q_net [expr {[dict exists $pins Q] ? [dict get $pins Q] : "NULL"}]
  if {$q_net eq "NULL"} {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    [$flop findITerm Q] connect $q_net
  }
  [$flop findITerm SCD] connect $q_net
  incr swapped
}

puts "scan: $swapped flops swapped to scan twins"
