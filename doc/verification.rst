================================
Sukhona-ZGW verification checks
================================

1. Four-state reset simulation
==============================

1.1 Run
-------

``make four-state`` runs ``scripts/four_state.py``, which compiles the RTL
of ``design.json`` with the testbench ``tests/four_state/four_state_tb.sv``
in Icarus Verilog and simulates it with four-state values. The SRAM macros
use the models in ``tb/models``, and the clock gate cell comes from the
kit's functional model (``sky130_fd_sc_hd.v`` and ``primitives.v``, with
``FUNCTIONAL`` defined). The output goes to ``build/checks/four_state``.

Every input is driven to a known value from time 0. The egress readies are
held at 0, so that an output register that comes out of reset unknown is
never reloaded from known data. The following table gives the stimulus.

=========================================== ================================================
Item                                        Value
=========================================== ================================================
Clocks                                      ``core_clk`` 12.8 ns, ``can_clk`` 25 ns, ``hclk`` 20 ns
Resets asserted                             from time 0, all three together
``core_rst_n``, ``can_rst_n`` released      253.3 ns and 257.7 ns, off any clock edge
``hresetn`` released                        1 ns after the next ``hclk`` edge (271 ns)
``test_mode``, ``scan_en``, ``scan_in``     0
Stream and AHB inputs                       0, with ``hready`` 1 and ``hsize`` 2
Egress readies                              0
Initialisation sweep                        1,024 core cycles, then 64 more
AHB transfers                               33 single reads, offsets 0x000 to 0x080 in order
End of run                                  64 ``can_clk`` cycles after the last read
=========================================== ================================================

Each output is sampled 0.1 ns before every rising edge of its own clock,
from the first edge after ``hresetn`` is released. The control outputs are
``sw_in_ready``, ``can_in_ready``, every egress ``_valid``, ``hreadyout``,
``hresp`` and ``scan_out``. The data and tag of an egress stream are checked
in every sample where its ``_valid`` is 1, and ``hrdata`` at the end of each
read.

The resets are held for 250 ns. Note that ``u_ahb.req_toggle`` has no reset
and is defined only once the AHB slave has seen the core in reset for six
``hclk`` cycles. With both resets released before about 160 ns the toggle
stays unknown in this simulation and the first read never completes.

The reads cover every control register, the unused offsets 0x014 to 0x03C
and every statistic of manual sections 5.2 and 5.3. Each must return its
reset value: 0x5A475701 for ``ID``, 0x00002001 for ``STATUS`` (sweep
done, 32 free slots), the reset values of ``AGE_LIMIT``, ``BUS_LIMIT``
and ``EGRESS_TIMEOUT``, and 0 for the unused offsets and the statistics.
A statistics event register without its reset is counted into its
statistic as an unknown value, so it shows on ``hrdata``.

1.2 Failure
-----------

The run fails on any of the following:

* a control output, or a data output with its valid at 1, that is X or Z in
  any sample;
* a register read that does not start or end within 64 ``hclk`` cycles,
  answers ERROR, or returns other than its reset value;
* an assertion of the RTL that fails after the resets are released;
* a compile error, a missing tool or source file, no verdict from the
  testbench, or a run longer than 300 s (compile and simulation each).

Assertions that read unknown state while the resets are still asserted are
counted in a note and not judged.

``make four-state-bad`` applies each of the following patches to a copy of
the RTL and passes only when the check fails on the output named.

========================================================= ========================================== ==============
Patch in ``tests/cases``                                  Fault                                      Output
========================================================= ========================================== ==============
``four_state_ahb_no_reset.patch``                         ``hreadyout`` of ``zgw_ahb`` without reset ``hreadyout``
``four_state_verify_limit_drop_no_reset.patch``           ``stat_limit_drop`` of ``zgw_verify``      ``hrdata``
                                                          without reset
========================================================= ========================================== ==============

1.3 Results
-----------

The following table gives ``make four-state`` and ``make four-state-bad``
at commit cb841c1 (RTL of commit 233618a), with Icarus Verilog 13.0.

================================= ===================== ========================= ===============================
Figure                            RTL                   ``four_state_ahb_``       ``four_state_verify_``
                                                        ``no_reset``              ``limit_drop_no_reset``
================================= ===================== ========================= ===============================
Verdict                           pass                  fail, as required         fail, as required
Samples of ``core_clk`` outputs   1,759 each            4,615 each                1,759 each
Samples of ``can_clk`` outputs    901 each              2,363 each                901 each
Samples of ``hclk`` outputs       1,125 each            2,953 each                1,125 each
Unknown samples                   0                     2,953 (``hreadyout``,     3 of 33 (``hrdata``, the
                                                        every one)                three ``LIMIT_DROPS`` reads)
Register reads                    33 of 33 at reset     none started              30 of 33 at reset value
                                  value, 7 or 8 wait
                                  states
Assertions during reset           7, not judged         7, not judged             7, not judged
Compile, simulation               1.5 s, 3.9 s          1.0 s, 3.3 s              1.4 s, 3.4 s
================================= ===================== ========================= ===============================

No stream carries traffic in this run, so no egress ``_valid`` rises and
the egress data and tags were never sampled. The seven assertions during
reset fire at the first ``core_clk`` edge (6.4 ns) in ``zgw_cdc_fifo``
(both CAN-FD FIFOs), ``zgw_complete`` and ``zgw_context`` (three), and at
the first ``hclk`` edge (10 ns) in ``zgw_ahb``, before the synchronised
resets have acted.

2. Scan shift simulation
========================

2.1 Run
-------

``make scan-shift`` runs ``scripts/scan_shift.py`` on a stitched netlist.
It takes the flow's final netlist (``6_final.v``) once that exists. Until
then it writes one from ``3_place.odb`` with OpenROAD's ``write_verilog``
into ``build/checks/scan_netlist``, and ``SCAN_NETLIST=path`` selects any
other. The flow database is only read.

The script reads the chains from the netlist. It starts at each
``scan_in[k]`` and follows the net through buffers and inverters to the
one ``SCD`` pin or ``scan_out`` port that it reaches, then on from that
flop's ``Q``. It also traces every chain flop's clock back through
buffers and clock gates to its port. It then writes a testbench with the
stimulus into ``build/checks/scan_shift`` and runs it in Icarus Verilog,
with the kit's cell models (``FUNCTIONAL``) and the SRAM models of
``tb/models``. Flops take ``UNIT_DELAY`` as a 1 ns clock-to-output, so that
a flop behind more clock buffers or gates than the flop before it never
takes that flop's new value in the same time step.

The following table gives the shift conditions.

============================================= ==============================================
Item                                          Value
============================================= ==============================================
``test_mode``, ``scan_en``                    1
``core_rst_n``, ``can_rst_n``, ``hresetn``    1 at the pins from time 0
Clocks                                        all three at 50 ns, in phase
Other inputs                                  0
``scan_in`` change                            at the falling edge
``scan_out`` sample                           1 ns before each rising edge
Start state                                   unknown in every flop
============================================= ==============================================

Each chain gets 396 bits: 0110, the chain number in four bits, 64
alternating bits, 96 ones, 96 zeros, 128 bits of a 16-bit LFSR seeded from
the chain number, and 0110. Alternating bits expose a stopped clock gate,
and the long runs expose a reset or set that fires during shift. The run
lasts the longest chain plus 396 cycles. Because every flop starts
unknown, the first known bit at ``scan_out[k]`` gives the length that the
chain shifts. From there the bit at edge e must be the bit shifted in at
edge e less the chain length, inverted where the chain passes an odd number
of inverters.

2.2 Failure
-----------

The run fails on any of the following:

* a chain that reaches no ``SCD`` pin or port, or more than one, ends at
  another chain's ``scan_out``, or meets a flop twice;
* a scan flop on no chain;
* a chain flop clocked from another port than its chain's (chains 0 to 7
  ``core_clk``, 8 ``can_clk``, 9 ``hclk``);
* a chain that shifts another length than the netlist gives;
* any bit of the pattern changed or unknown at ``scan_out``;
* a compile error, a missing tool, netlist or model, a trace shorter than
  the run, or a run longer than 600 s (compile and simulation each).

``make scan-shift-bad`` makes two copies of the netlist with
``tests/cases/scan_shift_bad_netlist.py`` and passes only when both fail.
In the first, ``SCE`` of the clock gate with the fewest flops behind it is
tied low. In the second, the ``SCD`` pin of the first scan flop in the
netlist is tied low, which cuts its chain.

2.3 Results
-----------

The following table gives the run on ``3_place.odb`` of run R3 (RTL of
commit 357f720), with Icarus Verilog 13.0. This netlist has no clock tree
yet, so the check must be repeated on the final netlist.

======= ========== ============== ==============
Chain   Clock      Netlist flops  Shifted flops
======= ========== ============== ==============
0       core_clk   1,553          1,553
1       core_clk   1,552          1,552
2       core_clk   1,553          1,553
3       core_clk   1,553          1,553
4       core_clk   1,552          1,552
5       core_clk   1,553          1,553
6       core_clk   1,552          1,552
7       core_clk   1,553          1,553
8       can_clk    955            955
9       hclk       115            115
======= ========== ============== ==============

Every one of the 13,491 scan flops is on a chain, and all 396 bits of each
chain came out intact. The following table gives the good run and the two
bad netlists.

===================== ================== ========================================= =========================================
Figure                R3 netlist         ``SCE`` tied low                          ``SCD`` cut
===================== ================== ========================================= =========================================
Fault                 none               ``_133323_``, 8 flops behind it           ``g_bank[0].u_buf_bank.rdata1[0]``
Verdict               pass               fail, as required                         fail, as required
Failure               none               chain 6 shifts 1,555 flops for 1,552,     chain 5 after 605 flops reaches no
                                         and 193 of 396 bits changed               ``SCD`` pin or port
Shift cycles          1,949              1,949                                     not simulated
Compile, simulation   6.8 s, 46.9 s      9.0 s, 49.6 s                             not run
Make target           59 s               71 s with the cut netlist                 within the 71 s
===================== ================== ========================================= =========================================

Not covered here: capture cycles, and shifting each clock on its own. All
three clocks run together, so a flop on the wrong clock is found by the
clock trace, not by the simulation. No bad input seeds a reset that fires
during shift.

3. Testbench, coverage and mutants
==================================

3.1 Runs
--------

The self-checking testbench (``tb/``) was written from the interface
manual and the block specification, not from the RTL, which was read only
to study the surviving mutants and the cause of the miss in 3.3. It holds
its own scoreboard of the three CRCs, the counter rules, the trailer
replacement, the per-bus order and the statistics, and checks every output
word and ready/valid rule that the manual states. ``signoff run --only
lock,design,bench,coverage,mutants`` runs its twelve runs on the RTL. The
following table gives them, with the figures of the run in
``build/bench/signoff`` on commit d77eb00 (``FIFO_DEPTH`` 8, seed 1). That
run read a ``git archive`` export of the commit, because the checkout held
RTL edits of other work at the time.

================ ======================================================= ====================================
Run              Content                                                 Figures
================ ======================================================= ====================================
``workload``     ``sw_in_`` at one word per cycle, 16 to 240-byte PDUs    1.0000 words per cycle in, 1.0000
                 in shuffled segments, both Ethernet buses, idle window   on each Ethernet bus
``latency``      64 isolated PDUs from both streams, the last 16 to       13 cycles (11 ``sw_in_``, 13
                 both Ethernet buses, first word of each on each bus,     ``can_in_``), every ``sw_in_`` frame
                 free-slot checks                                         17 cycles after the last word
``reset_core``   core reset in mid-traffic, access after the sweep, core  pass
                 reset at 8 points of a CAN-FD release handshake
``reset_can``    CAN-FD reset in mid-traffic, release held 8 edges, then  **fail**, see 3.3
                 a CAN-FD reset on an idle block, long resets with
                 ``sw_in_`` at full rate and resets in mid core cycle
                 (3.8)
``reset_ahb``    ``hresetn`` during a write, read in the first cycle,     pass
                 ``hresetn`` swept over the data phase of a route write
                 (3.8)
``can_block``    ``can_out_ready`` low, bus limit and time-outs, the      pass, 0 PDUs flushed after
                 time-out edge on both Ethernet buses                     16T-1 cycles, 5 after 16T
``short``        8-byte PDUs back to back, then 16-byte PDUs at full      0.46 words per cycle at 8 bytes,
                 rate                                                     1.0000 in and out at 16 bytes
``random_ready`` random readies on all three egress buses                 pass
``errors``       CRC, counter and route errors, every segment error,      pass
                 an overlap sweep over every slot and word, age drops
                 against the last segments of 32 open PDUs (2 rounds on
                 ``sw_in_``, 3 on ``can_in_``)
``same_id``      same ID back to back, ends of both streams in one        pass
                 cycle, a replay two cycles behind
``ahb``          registers, tables, counter accesses under 8-byte and     worst counter access 17 ``hclk``
                 16-byte floods, route writes against lookups of the      cycles against 33, fewest wait
                 same entry (3.8), ERROR responses, ``BUS_LIMIT`` above   states 5
                 32, ``SEG_ERRORS`` across its wrap
``murphi_cases`` the model-checking cases of ``doc/model_checking.rst``   pass
================ ======================================================= ====================================

All twelve runs took 14.3 s together, against 40 s.

3.2 Timing and limit checks
---------------------------

Five rules of the interface manual fix a time or a limit that the other
checks leave open. The following table gives how each is checked and the
outcome in the run of 3.1. Each check was seen to fail on a fault planted
in a copy of the RTL (``tests/cases/bench_faults/README.rst``).

============================== ====================================================== ============= ===============================
Rule (manual section)          Check                                                  Runs          Outcome
============================== ====================================================== ============= ===============================
At least 6 wait states (2.4)   Every transfer answered OKAY has at least 6 wait       all           pass, fewest 6
                               states.
Decision to first word,        An isolated ``sw_in_`` PDU starts on each routed idle  ``latency``   pass on 3137e09
exactly 6 cycles (4.1)         Ethernet bus exactly 19 cycles after its last word.
                               A PDU to both buses starts on one edge on both. A
                               ``can_in_`` PDU starts 17 to 22 cycles after.
``BUS_LIMIT`` above 32 acts as Fields of 32, 33, 40 and 63 hold 22 PDUs on a stopped  ``ahb``       pass
32 (5.2)                       bus with no limit drop. A field of 20 drops 2.
Time-out after                 A bus stopped for 16T-1 cycles from its first valid    ``can_block`` pass, T = 4 on ``eth_bb`` and 3
``EGRESS_TIMEOUT`` x 16 cycles word flushes nothing, and one stopped for 16T cycles                 on ``eth_loc``
(4.2)                          flushes.
16-bit wrap of statistics      ``SEG_ERRORS`` reads FFFD after 65,533 counts and 0005 ``ahb``       pass
(5.3)                          after 65,541.
============================== ====================================================== ============= ===============================

The decision itself is not seen at a port. The 19 cycles are the
specification's decision edge for an isolated ``sw_in_`` PDU (edge 13,
section 3.4) plus the manual's 6, so a decision one cycle late together
with an egress path one cycle short would pass. The start on one edge on
both buses holds without the edge table. For ``can_in_`` PDUs only the
window that the 16-cycle limit leaves is checked.

The testbench takes the decision edge from specification section 3.4, in
which the slot table's pre-read and output stages (commit 25a9639) move it
from 11 to 13. Since that change an isolated ``sw_in_`` PDU must start
exactly 19 cycles after its last word, and a ``can_in_`` PDU 19 to 22
cycles after. The outcomes in the table above are those of the run of 3.1,
before the change. The figure ``verify_latency_cycles`` is the worst port
latency less 6, as section 4.1 of the manual defines it, and is held to the
16-cycle limit, so neither depends on the edge table. The bench run on an
export of commit 3137e09 with this testbench (``signoff run --only bench -j
3``) passed 17 of 17
items in 107 s, with ``verify_latency_cycles`` 15 (13 ``sw_in_``, 15
``can_in_``).

The minimum of 6 wait states is applied to OKAY responses only, and not to
the ERROR response to an unmapped address, which the manual also counts as
reaching the core. A transfer with a bad size or alignment gets its ERROR
after 1 wait state (figure ``ahb_error_fewest_wait_states``), as section 2.4
states.

Both streams are held not ready while 24 or more complete slots wait for
release (specification rule D17), so a stopped bus cannot be given more
than about 24 slots. A field that acts as any value from 22 to 32 gives the
same ports, and the check finds a field read modulo 32 (32 as 0, 33 as 1,
40 as 8) but not 63 acting as 31. The CAN-FD time-out is not checked to
the cycle, because the manual lets it start up to ``FIFO_DEPTH`` words
late. Only ``SEG_ERRORS`` is taken across its wrap, which takes about
46,000 core cycles with stray words on both streams. The other sixteen
statistics are not.

3.3 CAN-FD reset on an idle block
---------------------------------

After its mid-traffic case, ``reset_can`` makes a CAN-FD reset while the
block is idle. Its release is followed by 300 idle core cycles and then
four PDUs from ``sw_in_`` to ``can_out_`` only, 100 cycles apart. Section
6.2 of the manual drops only the PDU being sent at the reset, and none was.
The RTL drops the first of the four and counts it in ``CAN_TIMEOUT_DROPS``.
The run of 3.1 reports the following lines, and the errors after them
follow from the first.

::

   note: can_rst_n asserted on an idle block at  157056.6 ns
   ERROR  163153.7 ns [reset_can]: can_out sent PDU 9 (46 bytes) that is not expected next: stream 0 head: PDU 8 serial 319 33 bytes;
   ERROR  425407.3 ns [reset_can]: CAN_TIMEOUT_DROPS rose by 1 for PDUs sent 300 cycles after a CAN-FD reset on an idle block, where no PDU was being sent

A copy of the RTL with trace prints (not committed) shows the cause. The
core side of the CAN-FD egress FIFO is in the egress region, and its
synchroniser of the CAN-FD side's reset request runs on that region's
gated clock. With the region stopped, the request is seen only when the
next PDU wakes the region, 4.2 us (326 core cycles) after ``can_rst_n``
fell in the traced run. The CAN-FD egress unit then takes that PDU for
the one being sent and drops it.

::

   TRACE  160056.6 ns egress FIFO: rd_request 1, rd_request_at_wr 0, wr_acknowledge 0, wr_request 0, wr_peer_reset 0
   TRACE  164230.4 ns egress FIFO: rd_request 1, rd_request_at_wr 1, wr_acknowledge 0, wr_request 0, wr_peer_reset 1
   TRACE  164268.8 ns CAN-FD egress counts a time-out drop

The egress enable of commit d77eb00 has no term for a pending CAN-FD
reset request, against the rule of specification section 2.2 that a unit
is busy while it holds state that must advance. On that RTL
``reset_can`` fails, and the coverage and mutant checks, which need every
run to pass with no mutant on, end in ERROR in the run of 3.1 and give no
figures.

Commit 82bff47 lets the CAN-FD side's reset request, synchronised on the
free-running core clock, hold the egress enable. The run in
``build/bench/signoff_head``, on an export of commit d3ae4a7, which holds
that change and this testbench, passed lock, design, bench (all twelve
runs, 14.7 s together), coverage and mutants.

3.4 Coverage and mutants
------------------------

Coverage and mutants of the RTL of commit d77eb00 were judged in a second
run, ``build/bench/signoff_without_idle_can``, on an export of that commit
with only the call of the idle CAN-FD reset case taken out of
``reset_can``. Its lock, design and bench checks passed, with all twelve
runs, in 15.7 s together. The run in ``build/bench/signoff_head`` on the
corrected RTL (3.3) gave the same figures and the same survivors, which
the following tables give.

============================== ================================ ==========
Figure                         Value                            Bar
============================== ================================ ==========
Line coverage                  98.8% (1,659 of 1,679)           90%
Branch coverage                97.1% (727 of 749)               90%
Mutants, all modules           26 of 30 caught (86.7%), 2 more  85%
                               proved equivalent
Mutants, control logic         18 of 20 caught (90%), 1 more    70%
                               proved equivalent
============================== ================================ ==========

The surviving mutants are listed in the following table, with the reason
that no test catches them.

====== ========================================================== ===================================
Number Change                                                     Reason
====== ========================================================== ===================================
0      the word-busy term of ``can_in_`` in the age drop stuck    outcome allowed by the manual
       at 0 (``zgw_slot_table.sv:280``)
10     ``u_can_out_fifo.wr_acknowledge`` without its reset        no port changes
12     the host enable held at 1                                  only a clock runs more
25     the test pin of the egress gate inverted in functional     only a clock runs more
       mode
90     the write of the ``can_in_`` record into ``top`` of slot   caught by ``errors`` since this
       26 enabled in every cycle (``zgw_slot_table.sv:826``)      testbench, in bench runs only
96     ``u_regfile.events_pending`` stuck at 0                    no port changes that the manual
                                                                  fixes
====== ========================================================== ===================================

Mutant 0 lets an age drop land in the cycle of a word of the ``can_in_``
stream's open segment, so a last word in that cycle is discarded with its
PDU instead of completing it. The manual allows that outcome. A drop is
bounded only in time (rules D3 and D18), and a PDU dropped with a segment
open discards the rest of that segment (rule D2). The RTL gives the same
outcome when a drop falls between the two words of a ``can_in_`` segment:
a traced run dropped slot 6 at 594,950.4 ns, between its segment's first
word at 594,937.6 ns and its last at 594,963.2 ns. The age check of the
errors run therefore allows one or two counts of ``AGED`` and ``NO_SLOT``
for each dropped PDU. A first form that counted two failed on the RTL at
some ``AGE_LIMIT`` write times and was not kept.

Mutant 10 changes no port. The core side's acknowledge keeps its old value
after a core reset starts, until the next ``core_clk`` edge. The CAN-FD
side can see it for at most one more ``can_clk`` edge, the same lag that
its two-flop synchroniser already gives, and the handshake ends long
before the 1,024-cycle sweep lets any port move. The overlap case of
``reset_core`` starts a core reset at 8 points of the handshake, 31.3 ns
apart, with the egress region clocked. On a copy with this mutant planted
and trace prints, a sweep of 48 starts 5 ns apart showed the acknowledge
at 1 with the CAN-FD side out of reset for starts from 40 to 165 ns after
the CAN-FD release, and ``reset_core`` passed.

Mutants 12 and 25 change only whether a regional clock runs. The first
holds the host enable at 1, and the second inverts the test pin of the
egress gate, which holds that clock on in functional mode. No port shows
either. Sign-off's bench rules exclude a testbench that reaches inside
``dut``, and the mutant runs simulate a flattened netlist
(``mutants/mutated.v`` holds one module and no ``u_clock_control`` name),
so an assertion on a gated clock cannot run there. Clock gating shows only
in power, through the idle-ratio check, which does not single out a
region.

Mutants 90 and 96 come from the control draw of the whole sign-off run on
the frozen RTL (``build/signoff/sukhona_zgw/mutants/mutants.csv``), where
all twelve runs passed on each and the proof of equivalence did not finish.

Mutant 90 writes the ``can_in_`` stream's write record into ``top`` of
slot 26 in every cycle, whatever slot the record is for. ``top`` holds one
more than the highest word received for the slot's PDU, and the end of the
last segment is checked against it for the rule of manual section 3.3 that
a word at or beyond N drops the PDU. With the mutant, slot 26 takes the
highest word of whatever ``can_in_`` carried last, so a complete PDU in
slot 26 that ends after a longer ``can_in_`` segment is dropped and counted
in ``SEG_ERRORS``. A PDU there with a word beyond its end, after a shorter
``can_in_`` segment, is not dropped at its last segment, which follows
from the RTL and was not run. The runs never ended a short PDU in slot 26
after a long ``can_in_`` segment, because ``sw_in_`` takes the lowest free
slot and ``can_in_`` the highest (rule D16), and the cases that fill every
slot use PDUs of one length.

The ``errors`` run now has a case that fills every slot from one stream with
PDUs that alternate between 256 and 16 bytes. The long ones are opened with
every word but the last and the short ones with their first two words. The
last segments then come in the opening order, so every short PDU ends just
after a segment of its own stream that reached word 63, and every PDU must
be forwarded with no segment error. The case runs four times, on each
stream with the short PDUs once in the even and once in the odd places, so
that a short PDU ends in every slot from each stream. It adds 190 us of
simulated time to the run (667 to 857 us).

Mutant 96 takes ``events_pending`` out of the host region's ``busy``. The
term holds the host clock on while a registered statistics event
(``events_q``) waits to be added, and the host enable already does this,
because it loads the other four enables (specification section 2.2). Every
statistics pulse leaves a flop of its unit that is set only from state in
that unit's ``busy`` (``stage2_valid`` of completion, the slot table's
word stage, overlap check, errors and age pick, ``stage_2_valid`` of verify,
and the egress units' queue and entry count). The source region is
therefore enabled in the cycle that the pulse is seen, and the host clocks
at the edge that registers it and at the next, which adds it. The slot
table, completion and egress units also count the pulse flop in ``busy``,
so for their events ``events_pending`` is never the only term that holds
the host enable.

Before commit 8b2f6ca verify did not count its pulse flops, and after a
drop for CRC, route or counter its ``busy`` could be 0 for one cycle,
because ``record_dropped`` was not in it. With every other region stopped in that cycle, the RTL clocks
the host once more than the mutant. Every statistics flop is 0 by then, so
that edge adds and registers nothing. Its only possible effect is to start
an AHB transfer whose request reaches the core domain in that cycle one
core cycle earlier. The manual asks for at least 6 wait states and bounds
only the counter accesses (32 core cycles), so both outcomes are allowed
and no test can fail on the mutant without going beyond the manual. A copy
of the RTL with trace prints (not committed) counted, over all twelve runs,
63,227 cycles with an event waiting in ``events_q`` and 72,787 with every
region stopped, and none in which ``events_pending`` alone held the host
enable.

The following table gives the bench runs made for mutants 90 and 96, each
``signoff run signoff/sukhona_zgw.toml --only lock,design,bench -j 2`` with
this testbench. The two mutants were planted by hand in ``git archive``
exports of the frozen RTL, under ``build/trials/mutants``, where ``lock``
finds no locked limits beside the export and is N/A.

================= ========================================= ======================== ===============
RTL               Output folder                             ``errors`` run           Bench check
================= ========================================= ======================== ===============
unchanged         ``build/trials/mutants/bench_main``       pass, 4.6 s              pass, 17 of 17
                  (checkout, ``lock`` passed)                                        items, 138 s
mutant 90         ``build/trials/mutants/m90/build/``       fail, 25 errors          fail, 16 of 17
                  ``signoff/bench``                                                  items, 154 s
mutant 96         ``build/trials/mutants/m96/build/``       pass, 4.4 s              pass, 17 of 17
                  ``signoff/bench``                                                  items, 142 s
================= ========================================= ======================== ===============

The run on mutant 90 fails in the first round, on ``sw_in_``, where the
short PDU 154 takes slot 26 and the last ``can_in_`` segment was one of 252
bytes from the case before. It reports the following lines.

::

   ERROR  257446.4 ns [errors]: eth_loc sent PDU 155 (256 bytes) that is not expected next: stream 0 head: PDU 154 serial 123 16 bytes;
   ERROR  503807.3 ns [errors]: short PDUs after long segments on sw_in_, short ones even: SW_PDUS is 79, expected 80
   ERROR  503807.3 ns [errors]: short PDUs after long segments on sw_in_, short ones even: SEG_ERRORS is 33, expected 32

A second copy with the rounds on ``can_in_`` first, built and run outside
the sign-off command, failed in the round with the short PDUs in the odd
places, at PDU 133 in slot 26. The sign-off mutant check with this
testbench (whole sign-off run of R15, 2026-12-24) catches mutant 90: it
caught 26 of 30 mutants of all modules (86.7%) and 19 of 20 control
mutants (95%), with 0, 10, 12, 25 and 96 surviving.

3.5 Verify drops before idle
----------------------------

Each region's enable loads the ``busy`` outputs of its units, and a unit
is busy while it holds state that must advance (specification section
2.2). Up to commit b984a43 the ``busy`` of ``zgw_verify`` left out its
registered drop record (``record_dropped``), which frees the slot of a PDU
dropped for CRC, route or counter one cycle after the decision. Commit
8b2f6ca adds the term. The verify enable also loads the context enable, so
the record is clocked through whenever the descriptor came straight from
the completion engine. The verify clock can stop in the cycle after the
record only when the decision is made from the descriptor ring after the
completion and ingress regions have stopped. A trace copy of the RTL of
b984a43 (not committed) found no such cycle in any of the twelve runs of
the testbench of 3.1.

The ``errors`` run therefore ends with ``drops_before_idle``. Each trial
sends eight 8-byte PDUs back to back on ``sw_in_``, all dropped by verify
for one reason, and a 16-byte PDU to ``eth_bb`` after a gap. An AHB read of
a counter is issued a few cycles into the burst, so that it waits on the
counter memory and holds the verify lookups (rule D12). The last lookup of
the burst then goes through the ring and is decided alone. Each trial
starts at the same phase of ``hclk`` against ``core_clk`` and ends with a
drain and a ``STATUS`` read that must show 32 free slots. The statistics
are compared with the model after each reason. The following table lists
the trials.

============== ================================ =========================== ========
Reason         Gap before the 16-byte PDU       AHB read after (cycles)     Trials
============== ================================ =========================== ========
CRC            0 to 11 cycles                   8                           12
CRC            12 to 28 cycles                  7 to 11, each with each gap 85
CRC            200 cycles                       5 to 14                     10
route          12 to 28 cycles                  7 + gap mod 5               17
route          200 cycles                       5 to 14                     10
counter (255)  12 to 28 cycles                  7 + gap mod 5               17
counter (255)  200 cycles                       5 to 14                     10
bus limit      12 to 28 cycles                  7 + gap mod 5               17
bus limit      200 cycles                       5 to 14                     10
============== ================================ =========================== ========

The route drops use an entry without its valid bit, the counter drops the
counter byte 255, and the bus limit drops a route to ``can_out_`` alone
with a ``BUS_LIMIT`` field of 0 for CAN-FD. Reads after 7 to 9 cycles hold
the last lookup alone with the decision at edge 11 of specification
section 3.4, reads after 10 and 11 cycles with the decision at edge 13.

The following table gives the runs. Each bench run is ``signoff run
signoff/sukhona_zgw.toml --only bench -j 3`` on a ``git archive`` export
with this testbench. The stopped cycles were counted on trace copies of the
same RTL (not committed), run with Verilator 5.046.

==================================== ============================ =================================== ============================
RTL                                  Bench                        Cycles with a release held and the  Output folder
                                                                  verify clock stopped
==================================== ============================ =================================== ============================
b984a43 (``record_dropped`` missing) pass, 17 of 17 items, 144 s  64 (42 CRC, 11 route, 11 counter)   not kept
b984a43 with the term added          all twelve runs pass         0                                   trace copy only
25a9639 with the term taken out      ``errors`` passes            38 (24 CRC, 7 route, 7 counter)     trace copy only
==================================== ============================ =================================== ============================

The ``errors`` run takes 1,285 us of simulated time (857 us before) and
4.9 s, and all twelve runs 17.5 s together. No trial with a bus limit drop
stops the clock, because such a PDU passes the counter check and verify
writes its receive counter in the cycle of the record.

The case passes on the RTL of b984a43, so the fault is not seen at the
ports. A port log of every output at every edge of its clock was the same
in all twelve runs with and without the added term. The release request
stays set in ``release_bits`` while the clock is stopped, so the slot is
only returned one cycle later. A PDU that arrives in time to need that slot
wakes verify from the port register one cycle after it enters, and its slot
is allocated later than the delayed release. The manual bounds the time of
a slot release only by the drain (section 6.4). An assertion inside the
RTL is needed to catch the fault, for example that ``record_dropped``
implies ``busy`` in ``zgw_verify``, and it is not yet in the RTL.

The fault case ``ring_drop_kept.patch`` (``tests/cases/bench_faults``)
keeps the drop record only for descriptors that bypass the ring. It fails
the ``errors`` run in this case and in no other run, on the RTL of b984a43
and of 25a9639, with ``CRC drops, AHB read after 8 cycles, next PDU after
0: STATUS is 00001f01 after 2,000 idle cycles, expected done and 32 free
slots`` on b984a43.

3.6 Mutants of the pipelined slot table
---------------------------------------

The mutant check was run on an export of commit 3137e09 with the testbench
of 3.5 and the decision edge 13 (``signoff run --only mutants -j 3``,
826 s). The
rewritten slot table moves the draw. It caught 27 of 30 mutants of all
modules (90%) and 18 of 20 control mutants (90%, two of them by a hang).
Mutant 96 of 3.4 (``events_pending`` stuck at 0) is now proved
equivalent, because the verify ``busy`` covers ``record_dropped``. The
following table lists the survivors.

====== ================================================================ =========================
Number Change                                                           Reason
====== ================================================================ =========================
9      ``u_can_out_fifo.wr_acknowledge`` without its reset              mutant 10 of 3.4
11     the host enable held at 1 (``zgw_clock_control.sv:51``)          mutant 12 of 3.4
25     the test pin of the egress gate inverted in functional mode      mutant 25 of 3.4
91     ``stamp_mapped`` stuck at 1 (``zgw_slot_table.sv:1099``)         not studied
107    ``sop_word[0]`` stuck at 0 in ``other_stream``                   caught since, see below
       (``zgw_slot_table.sv:729``)
====== ================================================================ =========================

Mutant 107 lets a ``sw_in_`` segment of a PDU ID that is open on
``can_in_`` join that PDU, against the row of manual section 3.3 that
discards such a segment and leaves the other PDU unchanged. The ``errors``
run checked only the opposite direction. It now also opens PDU 26 on
``can_in_``, sends a ``sw_in_`` segment of ID 26 and then completes the
``can_in_`` PDU, which must be forwarded. With the mutant planted by hand
in an export of 3137e09 the run fails with ``a sw_in_ segment of an ID
open on can_in_: traffic did not drain in 20000 cycles, 1 PDUs still
expected``, and it passes on the export itself. The whole sign-off run of
R17 (RTL 029d1ff, testbench of e8e033d) repeated the mutant check: 27 of
30 of all modules (90%) and 19 of 20 control mutants (95%), with
survivors 9, 11, 25 and 91, so mutant 107 is caught.

Mutant 91 drops the first of the two mapped checks of the age scan, so a
slot mapped between the scan's read and its stamp compare could be judged
by a stale stamp. Catching it needs an allocation in that one cycle of the
scan, which runs only while the context region is clocked (rule D18), so
no bench case aims at it yet.

The function target that CI runs (``make function``, ``--only
lock,design,bench,coverage,mutants``) was run in a clean clone of commit
5eea833, on the RTL of f5a0622 with the cases of 3.8: line coverage 98.8%
(1,800 of 1,822), branch coverage 97.6% (733 of 751), 27 of 30 mutants of
all modules (90%) and 19 of 20 control mutants (95%) caught, with the same
survivors 9, 11, 25 and 91. Among the lines not reached are those of the
bridge's ERROR answer when the core goes into reset in the one ``hclk``
cycle between loading a request and moving its toggle
(``zgw_ahb.sv:171`` to ``173``).

The same run (``signoff run --only lock,design,bench,coverage,mutants -j
4``) on the RTL of commit 233618a, beside a layout run: line coverage
98.8% (1,804 of 1,826), branch coverage 97.6% (733 of 751), 27 of 30
mutants of all modules (90%) and 19 of 20 control mutants (95%) caught
(bench 272 s, coverage 291 s, mutants 1,160 s). The forward in the
routing table's wrapper moves the draw by one: the survivors are numbered
10, 12, 25 and 91, and they are the changes listed above as 9, 11, 25 and
91.

3.7 Cases of the slot-table pipeline review
-------------------------------------------

The ``same_id`` run opens with three cases aimed at faults P2 to P4 of the
review of the slot-table pipeline (design review record, section 4). They
were written from the interface manual and the specification, and each
fails on a fault planted in a copy of the RTL. The following table lists
them.

========================== ====== ============================================== ==============================================
Case                       Review Stimulus                                       Pass condition
========================== ====== ============================================== ==============================================
One ID on both streams     P2     A new ID with a 128-byte PDU on ``sw_in_``     Exactly one of the two PDUs is forwarded, and
                                  and a 64-byte PDU on ``can_in_``, one          ``SEG_ERRORS`` rises by one (ID open on the
                                  segment each. The ``sw_in_`` start moves       other stream, manual 3.3). In each phase the
                                  from 6 core cycles before the ``can_in_``      owner changes once, from ``sw_in_`` to
                                  start to 13 after it, at three phases of       ``can_in_``, with 6 starts before the change
                                  ``can_clk`` (60 trials).                       and 5 from it.
Reuse of a freed slot      P3     31 PDUs held open. A 256-byte PDU fills the    Each start is either discarded for want of a
                                  free slot and is dropped by verify for its     slot (``NO_SLOT`` rises by one) or forwarded,
                                  route or sent on ``eth_bb``, then a 16-byte    and ``SEG_ERRORS`` never rises. The first
                                  PDU starts a swept number of cycles after its  start of a sweep must find no slot, and the
                                  last word. Five sweeps: slot 31 from           sweep ends at the fifth start that takes the
                                  ``sw_in_`` and ``can_in_`` (two phases) after  slot.
                                  a route drop, slot 31 after the send, slot 0
                                  after a route drop.
``_sop`` over an open      P4     A new PDU opened with 1 or 2 words and no      The open PDU is dropped with one
segment                           ``_eop``, then a ``_sop`` of the same ID 0,    ``SEG_ERRORS``, and the new PDU is forwarded.
                                  1 or 2 idle cycles after the last word, its
                                  segment over or beside the open words, on
                                  each stream (24 trials).
========================== ====== ============================================== ==============================================

Which stream takes the slot is not seen at a port, so a probe bound into
the slot table of a local build (not committed) recorded each ``_sop`` at
the lookup stage and each allocation. On the RTL of commit c7c5ab9 it gave
the following.

* One ID on both streams: the ``sw_in_`` ``_sop`` reached the lookup from
  9 cycles before to 9 cycles after the ``can_in_`` one, and every offset
  from 5 before to 5 after in at least one phase. Where the ``can_in_``
  start is delayed, the offset moves in steps of 2, because ``can_clk``
  has about twice the core period. ``sw_in_`` owned the ID when its
  ``_sop`` came first or in the same cycle, ``can_in_`` when its own came
  first.
* Reuse of a freed slot: in four of the five sweeps the first start that
  took the slot was allocated in the cycle of the release, which the free
  pool allows only when no other slot is free (rule D16). In the
  ``can_in_`` sweep at phase 1 no start met the release cycle.

The manual does not say which stream owns a new ID whose two ``_sop``
words reach the block in the same core cycle. The case accepts either, and
the RTL gives it to ``sw_in_``. Section 7 of the manual should state it.

The cases add 351 us of simulated time to ``same_id`` (47 to 398 us) and
0.6 s of run time. All twelve runs took 12.3 s together.

The following table gives the bench runs. Each is ``signoff run
signoff/sukhona_zgw.toml --only bench -j 2``, on the checkout at commit
c7c5ab9 with this testbench, or on a ``git archive`` export of it with one
fault case of ``tests/cases/bench_faults`` applied.

================================== ============================== ========================== ============================================
RTL                                Bench                          Runs that fail             Trials of the cases that fail
================================== ============================== ========================== ============================================
unchanged                          pass, 17 of 17 items, 142 s    none                       none
``slot_other_stream_prior``        fail, 16 of 17 items, 153 s    ``same_id``                one ID on both streams, two in each phase,
                                                                                             with the ``_sop`` words 2 cycles apart in
                                                                                             each order
``slot_reuse_stale_map``           fail, 0 of 12 items, 149 s     all twelve                 every start that reuses a slot
``slot_release_map_kept``          fail, 16 of 17 items, 166 s    ``same_id``                the five starts allocated in the release
                                                                                             cycle, in the four sweeps that meet it
``slot_own_fresh_open``            fail, 15 of 17 items, 181 s    ``errors``, ``same_id``    three ``_sop`` cases with one open word
``slot_lookup_open``               fail, 16 of 17 items, 155 s    ``same_id``                the other nine ``_sop`` cases beside the
                                                                                             open words
================================== ============================== ========================== ============================================

The first message of ``same_id`` on each fault case was the following.

::

   slot_other_stream_prior  ERROR  205081.6 ns [same_id]: one ID on both streams, phase 0, sw_in_ 0 cycles after can_in_: 2 of the two PDUs forwarded, expected exactly one
   slot_reuse_stale_map     ERROR   29407.3 ns [same_id]: slot reuse, slot 31 after a route drop, next PDU on sw_in_ 1 cycles after the last word: SEG_ERRORS is 2, expected 0
   slot_release_map_kept    ERROR   44607.3 ns [same_id]: slot reuse, slot 31 after a route drop, next PDU on sw_in_ 9 cycles after the last word: SEG_ERRORS is 1, expected 0
   slot_own_fresh_open      ERROR  345958.4 ns [same_id]: a _sop of the same ID on sw_in_ 0 cycles after 1 open words, new segment beside them: traffic did not drain in 600 cycles, 1 PDUs still expected
   slot_lookup_open         ERROR  348032.0 ns [same_id]: a _sop of the same ID on sw_in_ 0 cycles after 2 open words, new segment beside them: traffic did not drain in 600 cycles, 1 PDUs still expected

With ``slot_reuse_stale_map`` the 256-byte PDU that fills the slot is
itself dropped from the second sweep start on, since it reuses the slot of
the one before. The ``_sop`` cases whose new segment covers the open words
passed on both ``_sop`` faults, so only the cases beside them show these
two faults. Three of the five faults fail no run but ``same_id``. The
mutant and coverage checks were not run with these cases.

3.8 Route writes against lookups, and resets at awkward points
--------------------------------------------------------------

Three runs carry cases for a routing-table write that meets verify's read
of the same entry (manual section 7), a CAN-FD reset held while the switch
core runs at full rate (manual 6.2), and ``hresetn`` or ``can_rst_n`` falling
at a point where an asynchronous clear could reach running logic (manual
6.2 and 6.3). They were written from the interface manual. The following
table lists them.

================== ============= ================================================ ================================================
Case               Run           Stimulus                                         Pass condition
================== ============= ================================================ ================================================
Route rewritten    ``ahb``       Entry 77 is 0x80000001 and ``BUS_LIMIT``         Every PDU leaves on ``eth_bb`` alone with a
during lookups                   0x00202020. 100 single-segment 8-byte PDUs of    CRC-32 trailer, all 100 are counted there, and
                                 ID 77 go back to back while the entry is         ``NO_ROUTE`` and the other statistics follow the
                                 written again and again by single NONSEQ         model. Entry 0xFF00FFF1 gives the same outcome
                                 writes, each address phase in the last cycle     (backbone profile 3 is CRC-32), and a mix of
                                 of the write before. Three rounds: ``sw_in_``    the two entries' profile bits would give a
                                 and ``can_in_`` with 0x80000001, and             CRC-16 or CRC-8 trailer.
                                 ``sw_in_`` with 0x80000001 and 0xFF00FFF1 in
                                 turn.
CAN-FD reset held  ``reset_can`` Entries 0 to 63 route to ``eth_bb`` and          From cycle 100 of the reset to 100 cycles before
                                 ``can_out_`` with window 0. ``can_rst_n`` is     its release, ``sw_in_`` and ``eth_bb`` carry one
                                 held for 20,000 core cycles (CAN-FD limit 32,    word in every cycle. After the drain, every PDU
                                 ``EGRESS_TIMEOUT`` 8), then for 4,000 cycles     routed to CAN-FD is counted once, ``CAN_SENT``
                                 with the limit 20 or 32 and ``EGRESS_TIMEOUT``   equals the PDUs seen on ``can_out_``, the rest
                                 8, 0 or 0x400, while ``sw_in_`` offers 16-byte   are counted in ``CAN_LIMIT_DROPS`` and
                                 PDUs of IDs 0 to 63 at one word per cycle and    ``CAN_TIMEOUT_DROPS``, and ``STATUS`` shows 32
                                 ``eth_bb_ready`` is 1.                           free slots.
CAN-FD reset in    ``reset_can`` ``can_out_ready`` 0, a 32-byte PDU to            After each reset and drain ``STATUS`` shows 32
mid core cycle                   ``can_out_`` alone (as long as the egress        free slots, and every PDU is counted once, as
                                 FIFO) and a 16-byte one behind it.               sent or dropped. At most the 32-byte PDU is
                                 ``can_rst_n`` falls 18 to 29 core cycles after   counted as sent without leaving, since its words
                                 the last word of the first, in each cycle once   may all be in the FIFO when it is emptied.
                                 0.3, 2.9 or 6.1 ns after the rising
                                 ``core_clk`` edge and once 6.7, 9.4 or 12.5 ns
                                 after it (24 resets).
``hresetn`` in the ``reset_ahb`` A single write to entry 77 (0x0534) after a      The first read, in the first cycle after the
data phase                       write to entry 178, with ``sw_in_`` traffic      release, returns the old or the new entry.
                                 running. ``hresetn`` falls 0.2, 5.1, 10.3,       Entry 178, ``AGE_LIMIT``, ``BUS_LIMIT`` and
                                 15.6, 19.6 or 19.9 ns after the edge that        ``EGRESS_TIMEOUT`` are unchanged, a later write
                                 starts data-phase cycle 1, 2, 3 or 4 (24         and read of entry 77 agree, and the statistics
                                 trials) and is released at a falling ``hclk``    follow the model.
                                 edge 3 cycles later.
================== ============= ================================================ ================================================

The sweep of the ``reset_can`` resets in mid core cycle covers the
decision of the 32-byte PDU, the writes of its words to the egress FIFO and
the FIFO full with a word of the next PDU waiting. A zero-delay simulation
cannot show a flop cleared between two edges, nor a request torn by
``hresetn`` inside a setup window. These two cases drive the scenarios for
the assertions of the RTL, in ``zgw_cdc_fifo`` (no core-facing flop cleared
by the CAN-FD reset) and in ``zgw_ahb`` (no edge that both loads the
request fields and moves the toggle), and catch slots that leak as the
resets add up. In the ``hresetn`` sweep the entry holds the new value from
data-phase cycle 2 on with the RTL of commit bc718c3 and from cycle 3 on
with that of f5a0622, so the edge that issues the request to the core lies
inside the sweep for both, with resets 0.4 and 0.1 ns before it.

The following table gives the bench runs, each ``signoff run
signoff/sukhona_zgw.toml --only design,bench -j 4`` with this testbench on
the RTL of bc718c3 and on that of f5a0622 (merged from ``main`` at
73b8b77).

========= ========================= =========================== ============== ============================ ==================
RTL       ``ahb``                   ``reset_can``               ``reset_ahb``  Bench check                  Twelve runs
========= ========================= =========================== ============== ============================ ==================
bc718c3   fail, 14 errors           fail, 12 errors             pass           fail, 15 of 17 items, 103 s  25.2 s
f5a0622   pass                      pass                        pass           pass, 17 of 17 items, 101 s  23.1 s
========= ========================= =========================== ============== ============================ ==================

The first message of each failing run on bc718c3 was the following.

::

   ahb        ERROR  104473.6 ns [ahb]: routing entry 77 rewritten during lookups, 100 PDUs on sw_in_, entries 80000001 and 80000001: 88 PDUs left on eth_bb, expected 100
   reset_can  ERROR  452736.0 ns [reset_can]: CAN-FD reset held 20000 cycles, CAN-FD limit 32, EGRESS_TIMEOUT 8: sw_in_ carried 0.0003 words per cycle from cycle 100 to 19900 of the reset (sw_in_ready 0 in 19795 cycles), expected 1.0

On bc718c3 the other two route rounds also lose PDUs (94 of 100 on
``can_in_``, 88 with two entries), and every held reset stalls
``sw_in_``: 0.0013 words per cycle with a CAN-FD limit of 32 at
``EGRESS_TIMEOUT`` 0 and 0x400, and 0.6445 with a limit of 20 at each
time-out. With f5a0622 both rates are 1.0000 in every held reset, every
PDU routed to CAN-FD during the reset is counted as dropped (4,979 in the
long reset, 979 in each short one), and the 24 resets in mid core cycle
drop 34 PDUs. The resets in mid core
cycle and the ``hresetn`` sweep pass on both, as a zero-delay simulation
must. A copy of f5a0622 whose egress FIFO write ready takes the CAN-FD
reset again (not committed) fails ``reset_can`` on the assertion of
``zgw_cdc_fifo`` at its first CAN-FD reset. The assertion of ``zgw_ahb``
holds by the state codes, so no bench case can make it fail on the RTL as
it stands. Four fault cases in ``tests/cases/bench_faults`` undo the mends
of f5a0622 one at a time, and each makes the bench fail, the last two on
these assertions.

Commit 233618a replaces f5a0622's hold of the routing-table write, which
put verify's lookup in front of the table's port-0 enable (run R22), by a
forward of the word written in the table's wrapper. On its RTL the bench
passes 17 of 17 items (``signoff run --only lock,design,bench -j 4``,
142 s), the three route rounds of ``ahb`` among them, and the fault case
that turns the forward off fails ``ahb`` with 94 of the 100 PDUs on
``eth_bb``.

The following table gives the simulated and run time of each run with
f5a0622, from the sign-off bench run.

================ =============== ==========
Run              Simulated time  Run time
================ =============== ==========
``workload``     135 us          0.61 s
``latency``      363 us          0.74 s
``reset_core``   256 us          1.44 s
``reset_can``    1,023 us        5.68 s
``reset_ahb``    203 us          0.99 s
``can_block``    243 us          0.93 s
``short``        167 us          1.07 s
``random_ready`` 148 us          0.75 s
``errors``       1,315 us        4.75 s
``same_id``      402 us          1.06 s
``ahb``          841 us          4.92 s
``murphi_cases`` 44 us           0.17 s
================ =============== ==========

On bc718c3 the new cases add 820 us of simulated time to ``reset_can``
(176 to 996 us), 47 us to ``reset_ahb`` and 23 us to ``ahb``.
