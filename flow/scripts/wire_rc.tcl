# ============================================================================
# wire_rc.tcl
# Layer and wire RC for timing on placement estimates
# ============================================================================
#
# The platform's layer values (setRC.tcl) hold for global-route and
# extracted timing. Its per-micron wire values for placement estimates
# missed 20% of signal wire capacitance and 34% of Elmore delay on run
# R15's routed database, and the clock wire delay by a factor of 1.85.
# The values below are the fit of flow/scripts/correlate.tcl on R15
# (runs/r15_correlation.rst): they bring the aggregate capacitance and
# delay of the compared nets within 1% of extraction. set_wire_rc takes
# the Liberty units, kohm and pF per um.

source $::env(PLATFORM_DIR)/setRC.tcl

# Global placement keeps the platform's values (ZGW_STOCK_WIRE_RC=1 from
# flow/flow.mk). With the fitted ones, the repair of its first
# timing-driven round had not ended after 23 minutes, most of it spent
# rebuilding Steiner trees inside repairNet, where with the platform's
# values the whole step, both rounds included, took 30 minutes. The repair
# after placement then starts from nets that global placement buffered.
if {[info exists ::env(ZGW_STOCK_WIRE_RC)] && $::env(ZGW_STOCK_WIRE_RC)} {
  puts "wire RC: platform values (setRC.tcl)"
  return
}
set_wire_rc -signal -resistance 1.15e-3 -capacitance 2.09e-4
set_wire_rc -clock  -resistance 3.4e-4  -capacitance 1.84e-4
puts "wire RC: fitted to R15's extraction"
