# ============================================================================
# clock_report_unpadded.tcl
# Clock tree with the host branch padding removed
# ============================================================================

# A bad input for the clock report: the delay cells in front of the host
# root buffer are taken out again, so the host branch runs early. Reads
# CASE_ODB and writes CASE_OUT.

read_db $::env(CASE_ODB)
set block [ord::get_db_block]

set removed 0
set root [$block findInst clk_host_root]
while {1} {
  set input_net [[$root findITerm A] getNet]
  set driver ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match clk_pad_* [$driver getName]]} break
  set upstream [[$driver findITerm A] getNet]
  foreach iterm [$input_net getITerms] {
    if {[$iterm getInst] ne $driver} {
      $iterm disconnect
      $iterm connect $upstream
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $input_net
  incr removed
}

puts "unpadded: $removed delay cells removed in front of clk_host_root"
if {$removed == 0} {
  puts "unpadded: the host branch has no padding to remove"
  exit 1
}
write_db $::env(CASE_OUT)
