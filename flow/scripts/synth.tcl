# ============================================================================
# synth.tcl
# Yosys synthesis, with leaf clock gates when asked for
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

set top $::env(DESIGN_NAME)

# ---------------------------------------------------------------- elaborate
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

chformal -remove
delete t:\$print

# Each module is mapped on its own and its flops are named after the
# registers they hold there. Named after flattening, a flop takes the name
# of an outer wire that its output drives (ctr_ahb_write for u_ahb's
# req_write), which the crossing list and the equivalence checks cannot find.
synth -top $top -run :check {*}$::env(SYNTH_ARGS)
splitnets
yosys rename -wire t:*DFF*
flatten
opt -purge

# ---------------------------------------------------------------- leaf clock gates
# With CLOCK_GATE_MIN above 0, every enable that loads at least that many
# flops gets its own gate, whose test enable is tied low by clockgate and
# then moved to test_mode. With 0 there are no leaf gates and the enables
# stay as multiplexers in front of the flops (see flow/config.mk).
set gate_cell $::env(CLOCK_GATE_CELL)
if {$::env(CLOCK_GATE_MIN) > 0} {
  clockgate -pos $gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN)

  yosys cd $top
  foreach gate [tee -q -s result.string select -list t:$gate_cell] {
    set gate [lindex [split $gate /] end]
    connect -port $gate SCE test_mode
  }
  yosys cd ..
}
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$gate_cell

# ---------------------------------------------------------------- flops
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt

# ---------------------------------------------------------------- logic
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ---------------------------------------------------------------- reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
