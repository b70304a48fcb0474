# ============================================================================
# clock_report_unpadded.tcl
# Clock tree with the host branch padding removed
# ============================================================================

# A bad input for the clock report: the delay cells in front of the host
# root buffer are taken out again, so the host branch runs early. Reads
# CASE_ODB and writes CASE_OUT.

read_db $::env(CASE_ODB)
set block [ord::get_db_block]

# Take out one delay cell: its loads go to the net that feeds it
proc bypass {cell} {
  set input_net  [[$cell findITerm A] getNet]
  set output_net [[$cell findITerm X] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $cell} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output_net
}

set removed 0
set root [$block findInst clk_host_root]
if {$root ne "NULL"} {
  # Group tree (cts_trunk.tcl): a chain of clk_pad_ cells in front of the root
  while {1} {
    set driver ""
    foreach iterm [[[$root findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clk_pad_* [$driver getName]]} break
    bypass $driver
    incr removed
  }
} else {
  # Stem tree (cts_stem.tcl): every clk_stem_pad_ cell below the host gate
  set gate [$block findInst u_clock_control.u_gate_host.u_cell]
  set nets [list [[$gate findITerm GCLK] getNet]]
  set pads {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [$inst isBlock]} continue
      set name [$inst getName]
      if {![regexp {^clk_host_|^clk_stem_pad_} $name]} continue
      if {[string match clk_stem_pad_* $name]} { lappend pads $inst }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  foreach pad $pads {
    bypass $pad
    incr removed
  }
}

puts "unpadded: $removed delay cells removed from the host branch"
if {$removed == 0} {
  puts "unpadded: the host branch has no padding to remove"
  exit 1
}
write_db $::env(CASE_OUT)
