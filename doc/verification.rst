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
AHB transfer                                one single read of ``STATUS`` (0x0004)
End of run                                  64 ``can_clk`` cycles after the read
=========================================== ================================================

Each output is sampled 0.1 ns before every rising edge of its own clock,
from the first edge after ``hresetn`` is released. The control outputs are
``sw_in_ready``, ``can_in_ready``, every egress ``_valid``, ``hreadyout``,
``hresp`` and ``scan_out``. The data and tag of an egress stream are checked
in every sample where its ``_valid`` is 1, and ``hrdata`` at the end of the
read.

The resets are held for 250 ns. Note that ``u_ahb.req_toggle`` has no reset
and is defined only once the AHB slave has seen the core in reset for six
``hclk`` cycles. With both resets released before about 160 ns the toggle
stays unknown in this simulation and the ``STATUS`` read never completes.

1.2 Failure
-----------

The run fails on any of the following:

* a control output, or a data output with its valid at 1, that is X or Z in
  any sample;
* a ``STATUS`` read that does not start or end within 64 ``hclk`` cycles,
  answers ERROR, or returns other than 0x00002001 (sweep done, 32 free
  slots);
* an assertion of the RTL that fails after the resets are released;
* a compile error, a missing tool or source file, no verdict from the
  testbench, or a run longer than 300 s (compile and simulation each).

Assertions that read unknown state while the resets are still asserted are
counted in a note and not judged.

``make four-state-bad`` applies ``tests/cases/four_state_ahb_no_reset.patch``
to a copy of the RTL, which removes the reset of ``hreadyout`` in
``zgw_ahb``, and passes only when the check fails on that output.

1.3 Results
-----------

The following table gives the run on the RTL of commit 931368a, with Icarus
Verilog 13.0.

================================= ============================ ==============================
Figure                            RTL                          ``four_state_ahb_no_reset``
================================= ============================ ==============================
Verdict                           pass                         fail, as required
Samples of ``core_clk`` outputs   1,226 each                   1,416 each
Samples of ``can_clk`` outputs    628 each                     725 each
Samples of ``hclk`` outputs       784 each                     905 each
Unknown samples                   0                            905 (``hreadyout``, every one)
``STATUS`` read                   0x00002001, 6 wait states    not started
Assertions during reset           2, not judged                2, not judged
Compile, simulation               1.9 s, 3.2 s                 1.2 s, 3.3 s
Make target                       5.3 s                        4.7 s
================================= ============================ ==============================

No stream carries traffic in this run, so no egress ``_valid`` rises and
the egress data and tags were never sampled. The two assertions during
reset are in ``zgw_complete`` and ``zgw_context``, at the first
``core_clk`` edge (6.4 ns), before the synchronised core reset has acted.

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
manual, not from the RTL. It holds its own scoreboard of the three CRCs,
the counter rules, the trailer replacement, the per-bus order and the
statistics, and checks every output word and ready/valid rule that the
manual states. ``signoff run --only lock,design,bench,coverage,mutants`` runs
its twelve runs on the RTL. The following table gives them, with the
figures of that run on commit 660d76b (``FIFO_DEPTH`` 8, seed 1).

================ ======================================================= ==================================
Run              Content                                                 Figures
================ ======================================================= ==================================
``workload``     ``sw_in_`` at one word per cycle, 16 to 240-byte PDUs    1.0000 words per cycle in, 1.0000
                 in shuffled segments, both Ethernet buses, idle window   on each Ethernet bus
``latency``      isolated PDUs from both streams, free-slot checks        13 cycles (11 ``sw_in_``, 13 ``can_in_``)
``reset_core``   core reset in mid-traffic, access after the sweep        pass
``reset_can``    CAN-FD reset in mid-traffic, release held 8 edges        pass
``reset_ahb``    ``hresetn`` during a write, read in the first cycle      pass
``can_block``    ``can_out_ready`` low, bus limit and time-outs           pass
``short``        8-byte PDUs back to back, then 16-byte PDUs at full      0.46 words per cycle at 8 bytes, 1.0000
                 rate                                                     in and out at 16 bytes
``random_ready`` random readies on all three egress buses                 pass
``errors``       CRC, counter and route errors, every segment error,      pass
                 an overlap sweep over every slot and word
``same_id``      same ID back to back, ends of both streams in one        pass
                 cycle, a replay two cycles behind
``ahb``          registers, tables, counter accesses under 8-byte and     worst counter access 17 ``hclk``
                 16-byte floods, ERROR responses                          cycles against 33
``murphi_cases`` the model-checking cases of ``doc/model_checking.rst``   pass
================ ======================================================= ==================================

All twelve runs took 10.6 s together, against 40 s.

3.2 Coverage and mutants
------------------------

Line coverage was 98.8% (1,659 of 1,679) and branch coverage 96.9% (726 of
749), against 90%. Of the 30 mutants drawn over all modules, 26 were
caught (86.7%, against 85%), and 18 of 20 in control logic (90%, against
70%). The surviving mutants of the first draw are listed in the following
table. No test can show the first three at a port, because they change only
when a region's clock runs.

====== ========================================================================
Number Change
====== ========================================================================
0      a busy term of the slot table stuck at 0
12     the host region's enable stuck at 1
25     a clock gate's test pin inverted in functional mode
10     the CAN-FD egress FIFO's acknowledge flag without its reset, whose old
       value lasts less than one core cycle in a core reset
====== ========================================================================
