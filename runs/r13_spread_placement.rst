===============================================
R13: spread placement, global-route trials
===============================================

Run R13 places the frozen RTL (82bff47) again at a lower density, with
padding, and carries it through the clock tree and global route. The
floorplan and synthesis are those of R12.

1. Why
======

R11's detailed route (0.50 placement density, 0.20 adjustments on met1
and met2) was stopped after two passes with 118,450 violations, 83,785 of
them met1 shorts, although its global route used only 31% of met1 over
the whole core. A map of standard-cell area per 50 um bin of the R12 clock
tree database (trial script, not part of the flow) shows why:

.. code-block:: text

    density 0-9%:   1138 bins
    density 10-19%:   89 bins
    density 20-29%:   84 bins
    density 30-39%:  106 bins
    density 40-49%:  408 bins
    density 50-59%:  209 bins
    density 60-69%:    4 bins

The logic sat in clumps at 40 to 59%, cell against cell, and 1,138 bins
(2.8 mm2 of the 4.6 mm2 outside the SRAMs) held no logic. In the clumps
the route's met1 share was far above the core's average, and met1 is
also the layer on which every pin is reached.

2. Placement
============

``flow/config.mk`` now gives ``PLACE_DENSITY`` 0.36 and one site of
padding on each side of every cell in global and detailed placement, and
``cell_padding.tcl`` keeps that padding in the project's own
legalisation hooks. Two placements ran side by side on 7 threads each
(``make flow-place FLOW_CORES=7``):

.. code-block:: text

    density  WNS after repair (ns)  TNS (ns)   violating endpoints
    0.42     -1.945                 -66.3      1,148   (R13a, stopped before detailed placement)
    0.36     -1.067                 -32.7        643   (R13)

Both start their repair from worse slack than R12 (-4.34 and -3.87 ns
against -1.05), all on the slot table's allocation paths
(``u_slot_table.alloc_done`` to ``u_slot_table.mapped``, about 40 levels
of logic). R13 was kept. Its placed database passes the floorplan check
(``make flow-floorplan-check FLOW_STAGE=3_place``: 21,017 passed, 0
failed, utilization 46.52%), and the map of the same trial script gives
20 to 39% in nearly every bin outside the SRAMs:

.. code-block:: text

    density 0-9%:    634 bins
    density 10-19%:  164 bins
    density 20-29%:  698 bins
    density 30-39%:  539 bins
    density 40-49%:    3 bins

3. Clock tree
=============

``make pnr-cts`` (4 threads, 28 minutes, most of it in three rounds of
setup repair): setup -0.13 ns (TNS -1.28 ns) at ss and hold +0.03 ns at
ff, on placement parasitics. ``make clock-report PNR_STAGE=4_cts``:

.. code-block:: text

    region      sinks  nom min  nom max nom mean   spread early min  late max     skew
    ingress       692    3.390    3.698    3.470    0.308     3.220     3.882    0.662
    context      5252    3.365    3.687    3.522    0.322     3.197     3.872    0.675
    verify       1772    3.345    3.553    3.436    0.207     3.178     3.730    0.552
    egress       2866    3.329    3.551    3.426    0.222     3.163     3.728    0.566
    host          416    3.357    3.517    3.409    0.160     3.189     3.692    0.504
    always_on     500    3.383    3.773    3.502    0.390     3.213     3.961    0.748
    all         11498    3.329    3.773    3.477    0.443     3.163     3.961    0.798
    clock report: 14 passed, 10 failed

The window of 3.2 to 3.8 ns is missed by 0.037 ns early and 0.161 ns
late; ``can_clk``, ``hclk`` and the gating share are met.

4. Global route trials
======================

Four global routes of the same clock-tree database, each with its own
work folder and the adjustments given by ``ZGW_GRT_ADJUST`` (met1 to
met4). The figures are those of the first route, before repair:

.. code-block:: text

    trial  met1  met2  met3  met4   met1 use  met3 use  overflow   GCells in report
    G1     0.50  0.35  0.10  0.10   57.8%     41.7%     6,623      3,952 after 20 extra iterations
    G2     0.60  0.45  0.20  0.15   not finished          over 20,000 GCells after 15 iterations; stopped
    G3     0.30  0.25  0.10  0.10   49.3%     30.8%       299         58
    G4     0.20  0.20  0.10  0.10   45.3%     26.4%       199         30

The spread placement raised the route's demand by about a third (1.19 M
of the router's track units in G4 against 0.91 M for R12 with 0.20 on
met1 and met2), so
keeping more of met1 and met2 back now overflows where the slot table's
read multiplexers and the context logic lie (the south-west quadrant and
the south centre). G3 and G4 leave only the known GCells at the context
SRAMs' top edges (capacity 0) and a few dozen others.

G1 went on to repair with 6,623 left and was stopped; G3's repair after
the route read setup at -3.74 ns on global-route parasitics and made no
headway against its -1.5 ns margin for 20 minutes, so it was stopped
too. G4 finished the step in 18 minutes: repair on global-route
parasitics took setup from -3.075 ns (276 endpoints) to -1.497 ns, the
margin of the step, and hold to +0.030 ns; ``check_antennas`` then found
1,822 nets and 2,466 pins over the antenna ratio, which the step does not
repair. G4's adjustments are now the committed ones.

5. Detailed route
=================

The detailed router (8 threads) on G4:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 116653.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0      0  13023      0   2495      0   3007      0     14
    Short                0     27  68836     51   9769      3   7768      2    289
    ...
    [INFO DRT-0199]   Number of violations = 78010.
    Viol/Layer        mcon   met1    via   met2   met3   via3   met4
    Metal Spacing        0  11139      0   1298   1383      0     11
    Short                0  57018      6   5550   1282      0     66
    Total wire length on LAYER met1 = 3540624 um.
    Total wire length on LAYER met3 = 1482938 um.

The first pass fell from R11's 144,805 to 116,653 and the second took
a third off, against R11's fifth; met1 still carries 3.5 m of wire, more
than twice met3. A separate first pass with its marker file
(``detailed_route -droute_end_iter 0 -output_drc``, trial script) gives
the place of every met1 short: 9,022 of the 9,036 in the file are between
two nets, spread over every part of the core that holds logic, most in the
south band under the banks (the slot table), and 5,158 of them lie 1.19 or
1.53 um above a row's lower edge, on the two met1 tracks in the middle of
the row, where the cells' pins are reached from met1. Wire that runs along
met1 over the cells meets the pins of other nets there. The spread
placement halved the logic's density but lengthened the wires, so met1
demand per area fell little.

The route of this run was first set to stop after four passes
(``DETAILED_ROUTE_END_ITERATION`` 3, 12 threads, 29 minutes), so that the
flow would reach fill, the final report and the GDS at any rate. The
fourth pass changed the picture:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 116653.
    [INFO DRT-0199]   Number of violations = 78010.
    [INFO DRT-0199]   Number of violations = 70264.
    [INFO DRT-0199]   Number of violations = 14270.

So the route converges after all, and the step now runs to the end. The
database of the four passes was carried on to the final report and the
GDS as a fall-back (R13f); a preview of the sign-off command on it found
828 shorts in LVS and 1,492 nets over the antenna ratio. Its work folder
was lost with the machine, so R13 was rebuilt from a clean build folder
with the committed files (``make flow-place FLOW_CORES=7``, ``make
pnr-input pnr-gds``). The rebuild gave the same figures at every step
read: placement repair -1.067 ns, TNS -32.7 ns, 643 endpoints; clock tree
setup -0.13 ns, hold +0.03 ns, clock report 14 passed and 10 failed;
global route overflow 199 (met1 45.33%, met3 26.40%); ``check_antennas``
1,822 nets and 2,466 pins.

The detailed route to the end (12 threads, 1,984 s):

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 116653.
    [INFO DRT-0199]   Number of violations = 78010.
    [INFO DRT-0199]   Number of violations = 70264.
    [INFO DRT-0199]   Number of violations = 14270.
    [INFO DRT-0199]   Number of violations = 3343.
    [INFO DRT-0199]   Number of violations = 947.
    [INFO DRT-0199]   Number of violations = 530.
    [INFO DRT-0199]   Number of violations = 185.
    [INFO DRT-0199]   Number of violations = 82.
    [INFO DRT-0199]   Number of violations = 40.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 12.
    [INFO DRT-0199]   Number of violations = 0.
    Took 1984 seconds: detailed_route ... -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

Two rounds of antenna repair were set to follow
(``MAX_REPAIR_ANTENNAS_ITER_DRT`` 2). The first found and mended:

.. code-block:: text

    [INFO GRT-0012] Found 1480 antenna violations.
    [WARNING GRT-0243] Unable to repair antennas on net with diodes.
    [INFO GRT-0015] Inserted 3908 diodes.

and the detailed route after it started again from far more violations
than the diodes alone explain, then slowed:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 101043.
    [INFO DRT-0199]   Number of violations = 44904.
    [INFO DRT-0199]   Number of violations = 39497.
    [INFO DRT-0199]   Number of violations = 18051.
    [INFO DRT-0199]   Number of violations = 7905.
    [INFO DRT-0199]   Number of violations = 4388.
    [INFO DRT-0199]   Number of violations = 2784.
    [INFO DRT-0199]   Number of violations = 1993.
    [INFO DRT-0199]   Number of violations = 1541.
    [INFO DRT-0199]   Number of violations = 1266.
    [INFO DRT-0199]   Number of violations = 1048.
        Completing 70% with 1021 violations.

After that line one worker ran alone on one core for more than 15
minutes (the load average fell to 2.5 on 15 cores); the next two passes
left 917 and 902, and the run was stopped 55 minutes into this route at
839 violations. The repair after the
detailed route was therefore turned off (``SKIP_ANTENNA_REPAIR_POST_DRT``
in ``flow/pnr_config.mk``), and the route was run again from the same
global route in a second work folder, so that the block reaches GDS with
the antenna violations open in ``signoff/pending``. Diodes placed before
the detailed route, where the router can plan round them, are the next
thing to try.

6. Final database and GDS
=========================

The second work folder's route (12 threads) repeated the first to the
pass: 116,653 violations after the first pass and 0 after the fifteenth.
Without the antenna repair, ``check_antennas`` after the route reads:

.. code-block:: text

    [INFO ANT-0002] Found 1480 net violations.
    [INFO ANT-0001] Found 2103 pin violations.
    Design area 3124760 um^2 47% utilization.

Fill, the final report with its extraction (``6_final.spef``) and the GDS
with the SRAMs' own layouts followed (``make pnr-gds``). The final
report's cell table, without fill and macros:

.. code-block:: text

    Tap cell                              59777   74792.98
    Clock buffer                           1017   19283.49
    Timing Repair Buffer                  19874  144531.12
    Inverter                               7444   30400.41
    Clock inverter                          314    4782.09
    Clock gate cell                           5     112.61
    Sequential cell                       12092  330114.11
    Multi-Input combinational cell        68161  416445.65

that is 108,909 cells besides the taps (1,020,482 um2 with them). The
routed picture is ``runs/routed.png`` (``make pnr-image``).

The project's own checks on the final database:

.. code-block:: text

    make routed-check
    utilization 47.17% over a core of 3150.54 x 2102.56 um
    FAIL utilization 47.17% outside 46.0 +- 1.0
    floorplan check: 129953 passed, 1 failed

    make scan-shift SCAN_NETLIST=.../6_final.v
    scan-shift: PASS, 12092 flops on 10 chains (trace 1.9 s, compile 7.2 s, simulation 51.1 s)
    make scan-shift-bad      both netlist faults rejected

    make idle-ratio          (6_final.v with 6_final.spef)
    idle-ratio: PASS, idle 8.406 mW against full load 99.232 mW, 8.47% (limit 15%), with 6_final.spef
    make idle-ratio-bad      rejected on the ratio

    make four-state, four-state-bad, floorplan-check FLOW_STAGE=3_place
                             pass (floorplan check 21,017 passed, 0 failed)

The scan chains are those of the placement: eight ``core_clk`` chains of
1,431 or 1,432 flops, one ``can_clk`` chain of 523 and one ``hclk`` chain
of 115, so the chains of the two small domains are far shorter than the
others.

Clock report on the final database with its SPEF (``make clock-report
PNR_STAGE=6_final``), slow corner:

.. code-block:: text

    region      sinks  nom min  nom max nom mean   spread early min  late max     skew
    ingress       692    3.289    4.059    3.435    0.770     3.125     4.262    1.137
    context      5252    3.179    4.120    3.447    0.941     3.020     4.326    1.306
    verify       1772    3.158    3.403    3.249    0.244     3.001     3.573    0.572
    egress       2866    3.018    3.498    3.180    0.480     2.867     3.672    0.805
    host          416    3.565    3.772    3.603    0.207     3.387     3.961    0.574
    always_on     500    3.053    3.400    3.285    0.347     2.901     3.570    0.669
    all         11498    3.018    4.120    3.348    1.102     2.867     4.326    1.459
    can_clk  all  524 ... late max 1.959     hclk  all  117 ... late max 1.542
    PASS  core_clk skew 0.580 <= 0.6 at fast
    PASS  core_clk flops behind a regional gate 10982 of 11480, 95.7% >= 85%
    clock report: 13 passed, 11 failed

On placement parasitics (section 3) the spread was 0.443 ns and the skew
0.798 ns; on the routed wires they are 1.102 and 1.459 ns. A timing
report of the worst ``core_clk`` path on the same database and SPEF (a
trial script that loads the design as the clock report does) shows where:
the launch clock runs through
``clkbuf_3_6__f_clk_context_tree_0``, which drives six loads over
0.647 pF (slew 0.969 ns, delay 0.898 ns), and the capture clock through
``clkbuf_2_0__f_clk_context_tree_3`` with 0.509 pF. The upper levels of
the tree builder's context and ingress trees span long distances, and
their routed wire is far longer than the placement estimate the tree was
balanced on. The tree's upper levels need shorter spans (the grouping of
``cts_trunk.tcl``, at most 1,500 sinks over 1,500 um) or a rebalance on
global-route parasitics; neither was tried in this run.

The same report gives the worst setup path at the slow corner:
``u_slot_table.b_index[0][7]`` to ``u_slot_table.check_map[1]``, slack
-2.454 ns, of which about 1.7 ns is the data path's excess (24 stages
after the flop's output, 12 of them buffers added by the repairs) and
0.77 ns the clock skew between the two context trees (launch 4.201 ns,
capture 3.436 ns at the flops).

7. Sign-off
===========

``signoff run signoff/sukhona_zgw.toml --record -j 8 --out
build/signoff/full`` (signoff 1.6d) ran twice on the final database. The
first run shared the machine with the project's own checks and was
stopped by the kernel at 28 minutes; the second ran alone and was stopped
at 30 minutes, both times while the kit's DRC deck was running:

.. code-block:: text

    Out of memory: Killed process 21997 (python3) total-vm:36093708kB, anon-rss:31443508kB

The killed process is the sign-off command itself (31 GB), beside
OpenROAD (8 GB) and KLayout (6 GB) on a 47 GB machine. The second run
gave these verdicts before it was stopped (a FAIL whose only failed item
is "nothing fails under the pending row ...: remove the row" is a check
that passed; those rows were written before routing and are removed):

.. code-block:: text

    PASS  lock 2/2, design 14/14, size 2/2, structure 7/7, equiv 6/6,
          placement 4/4, bench 17/17, crossings 10/10, coverage 3/3,
          gatesim 24/24, grid 7/7, mutants 2/2
    N/A   frozen, rebuilt
    OPEN  antenna      0 of 1: 1480 nets break an antenna rule: _005364_ on met2 at
                       u_slot_table.seg_hold[1]$_DFFE_PN0P_/D (ratio 540.09, at most 400.00) ...
    FAIL  power 5/6, parasitics 3/4, corners 12/13, macros 15/16, lvs 12/13,
          constrained 19/20, sdc 22/23, exceptions 3/4   (each: the stale pending row only)
    OPEN  electrical   7 of 19: slew/func/ss_100C_1v60: 1457 pins over; worst _129023_/B 3.809 ns (at most 1)
                       capacitance/func/ss_100C_1v60: 23 pins over; worst
                       g_bank[3].u_buf_bank.u_sram/dout1[22] 151.7 fF (at most 27.56)
    OPEN  slack        43 of 48: setup/func/ss_100C_1v60: -2.6045 ns, u_slot_table.b_index[0][7]$_DFF_P_/Q
                       to u_slot_table.check_map[1]$_DFF_P_/D; 2221 of 24612 endpoints miss, by 1593 ns in all
                       hold/func/tt_025C_1v80: -0.010854 ns (2 endpoints); hold/func/ff_n40C_1v95: -0.004524 ns (1)
                       hold/shift/tt_025C_1v80: -0.065981 ns, scan_in[5] to u_regfile.statistics[13] (4)
                       hold/shift/ff_n40C_1v95: -0.035359 ns (3)
    OPEN  clocks       20 of 22: slew/func/tt_025C_1v80: 583.81 ps (at most 150),
                       u_can_out_fifo.storage[6][15]$_DFFE_PP_/CLK; 2555 of 12092 pins over (same in shift)
    OPEN  rtl          4 of 6: registers: 6634 of 11127 registers' next states differ from the RTL;
                       macros: 60 of 498 macro inputs differ from the RTL;
                       1100 registers of the RTL have no partner, 1037 registers of the final netlist have no partner
    not judged: routing, drc, ir, levels, goals, faults, record

The layout checks that the stopped runs did not reach were started again
on their own (``--only drc,routing,ir -j 4 --out build/signoff/layout``);
section 8 gives what that run reached. Levels, goals, faults and the
record have not been judged on R13.

The register matching of the ``rtl`` check leaves registers that the RTL
plainly has, such as ``g_egress[0].u_egress.ahead_profile``
(``rtl/zgw_egress.sv`` line 192), without a partner; the final netlist is
proved equal to the synthesised one and passes the bench, and why the
matching fails has not been read yet. The check's list of points
(``rtl/points.txt`` in its output folder) holds 6,619 unmatched
registers (the first are ``g_bank[0].u_buf_bank.rdata1``), 2,137
registers only in the final netlist, 60 unmatched macro inputs, 5
undecided registers (``u_slot_table.free_slots[0..4]``) and 15 registers
whose next state differs (``u_slot_table.owner_pdu[1][0..7]``,
``b_hit``, ``b_hit_slot[0]``, ``g_egress[2].u_egress.one_ahead``,
``u_counter_port.read_1_egress``, ``u_verify.record_pending``,
``u_verify.store_valid``, ``stat_limit_drop``). Whether those 15 differ
only because their inputs come from unmatched registers is not known
yet; until it is, they count as possible mismatches against the RTL.

Hold misses are few and small (10 endpoints, at most 0.066 ns) and sit at
the request synchroniser in ``u_regfile`` and at ``scan_in[5]``; the flow
repaired hold on global-route parasitics only, so an ECO stage on the
routed database is the next step for them. Setup at the slow corner needs
the slot table's paths shortened and the context trees rebalanced on
routed wires (section 6).

8. Layout checks run on their own
=================================

``signoff run signoff/sukhona_zgw.toml --only drc,routing,ir -j 4 --out
build/signoff/layout``, alone on the machine (its own process stayed
under 8 GB):

.. code-block:: text

    FAIL  routing      6 of 7 items passed, 917 s
            fail pending/*: nothing fails under the pending row sukhona_zgw:routing: remove the row
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    FAIL  ir           2 of 3 items passed, 1174 s
            fail pending/*: nothing fails under the pending row sukhona_zgw:ir: remove the row
            note: static, with ideal supplies: VDD over its 120 pin shapes on met5; VSS over its 117 pin shapes on met5
    ir/VDD.log: Worstcase IR drop: 1.31e-03 V   Percentage drop  : 0.07 %
    ir/VSS.log: Worstcase IR drop: 1.24e-03 V   Percentage drop  : 0.07 %

and the kit's DRC deck on the GDS:

.. code-block:: text

    FAIL  drc          3 of 4 items passed, 2388 s
            fail pending/*: nothing fails under the pending row sukhona_zgw:drc: remove the row
            note: black boxes, not checked inside: sky130_sram_1kbyte_1rw1r_32x256_8,
                  sky130_sram_1kbyte_1rw1r_8x1024_8, sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
            note: density was not checked

All three pass; their pending rows are removed. The IR drop uses the power
of the whole run's workload, in which the SRAMs draw only what their
Liberty states, so it is an estimate.
