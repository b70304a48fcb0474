# ============================================================================
# eco_clock_balance.tcl
# Branch padding on extracted clock latencies
# ============================================================================

# The tree was balanced on placement estimates. Here each branch group's
# mean latency is read from the extracted wires, and groups that came out
# early get delay cells in front of their root, beside the gates, so only
# short nets there change. Late groups can't be mended by padding and are
# left to the clock report.
set balance_early_sinks 0
set ::pad_prefix clk_eco_pad
source [file join [file dirname [info script]] cts_balance.tcl]
puts "eco_clock_balance: $pad_count delay cells added"
