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
#
# The coarse step is written out below so that opt_mem_widen, which the
# memory pass always runs, is left out. It joins the words of a register
# array into wider ones (owner_pdu, 32 words of 8 bits, became 2 words of
# 128), and memory_map then names the flops after the wide words
# (owner_pdu[0][0..127] and owner_pdu[1][0..127] for the RTL's owner_pdu[0..31][0..7]).
# The sign-off rtl check
# pairs registers by name, and in run R13 it found 1,100 RTL registers and
# 1,037 netlist registers without a partner, most of them in such arrays.
# The other passes are those of synth's coarse step, in its order; each
# is called through 'yosys', since 'proc' is also a Tcl command.
synth -top $top -run :coarse {*}$::env(SYNTH_ARGS)
yosys proc
yosys check
yosys opt_expr
yosys opt_clean
yosys check
yosys opt -nodffe -nosdff
yosys fsm
yosys opt
yosys wreduce
yosys peepopt
yosys opt_clean
yosys alumacc
yosys share
yosys opt
yosys opt_mem
yosys opt_mem_priority
yosys opt_mem_feedback
yosys memory_bmux2rom
yosys memory_dff
yosys opt_clean
yosys memory_share
yosys opt_clean
yosys memory_collect
yosys opt_clean
synth -top $top -run fine:check {*}$::env(SYNTH_ARGS)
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
