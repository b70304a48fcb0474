==============================================================
R15: full pass from the synthesis that keeps the register names
==============================================================

Run R15 takes the frozen RTL (82bff47) through every stage with the
synthesis script of commit 4a40e73 (``flow/scripts/synth.tcl``, which
leaves out Yosys's ``opt_mem_widen``, see ``r15a_register_names.rst``),
on a new machine with an empty build folder: ``make flow-place
FLOW_CORES=7``, ``make pnr-input`` and ``make pnr-gds``, which holds
the clock tree, the global route with antenna repair, the detailed
route, the routed-database repair (``flow/scripts/eco.tcl``), fill and
the GDS. Every step after placement ran with the thread counts of
``flow/pnr.mk``. The scripts are those of commit 3a80bb7.

1. Why
======

R14 and R14f were built from the old synthesis, whose flop names did not
match the RTL, so the sign-off ``rtl`` check could not pair 2,137
registers. The current script passed that check on its synthesised
netlist alone (trial R15a); a layout built from it was needed for the
whole sign-off run.

2. Synthesis and placement
==========================

.. code-block:: text

    step                        time       figure
    synthesis (1_2_yosys)       2 min 15   94,434 cells, 2,782,009 um2 with the SRAMs
    floorplan                   1 min 13
    global placement            25 min 04
    placement repair            8 min 42   worst slack -0.80 ns, TNS -50.13 ns (ss, ideal clocks)
    detailed placement          3 min 24
    floorplan check             21,017 passed, 0 failed (make floorplan-check)

R13, the last placement from the old synthesis, read -1.067 ns and
-32.7 ns at the same point.

3. Clock tree and routing
=========================

.. code-block:: text

    step                        time       figure
    clock tree (4_1_cts)        35 min 16  setup -0.752 ns (TNS -66.2 ns) at ss, hold +0.031 ns
                                           at ff, placement parasitics (make pnr-timing
                                           PNR_STAGE=4_cts)
    global route (5_1_grt)      7 min 33   overflow 0 on every layer (R13, R14: 199); setup
                                           -1.580 ns before repair and -1.478 ns after it on
                                           global-route parasitics (margin -1.5 ns); antenna
                                           repair: 2,401 jumpers and 7,822 diodes in five
                                           rounds, 7 nets left over the ratio
    detailed route (5_2_route)  42 min 06  violations after each pass: 125118 93183 87003
                                           14989 3104 866 233 34 29 29 11 11 0; 364 nets over
                                           the antenna ratio after it (the flow's check)

The worst setup paths moved from ``u_slot_table.check_map`` (R14f) to
``u_slot_table.mapped`` at placement and through the tree, and back to
``check_map`` on the routed wires.

The global route without overflow follows the new placement; nothing in
the global-route settings changed.

4. Routed-database repair
=========================

``flow/scripts/eco.tcl``, its own report (``eco.txt``), slow corner with
the extracted wires, nets that the repair changed on global-route
estimates:

.. code-block:: text

    step               setup ss (ns)  TNS ss (ns)  hold ss / tt / ff (ns)   slew / cap violations
    routed (R15)       -2.341         -543.7       +0.273 / +0.017 / -0.056  2,289 / 22
    repair_design      -1.947         -536.2       +0.273 / +0.017 / -0.056    130 / 19
    setup repair       -1.192         -152.7       +0.273 / +0.017 / -0.056    130 / 19
    hold repair        -1.192         -152.7       +0.314 / +0.131 / +0.051    130 / 19

It gave 11 chain heads a delay cell and buffered 13 SRAM outputs; 1,071
cells were new, resized or moved and 2,927 nets changed. The antenna
repair on the updated global route added 81 jumpers and 190 diodes. The
full detailed route then took 2,988 s (violations after each pass:
129301 98380 91419 17975 3461 1335 606 380 212 119 24 0), and the flow's
antenna check after it found 349 nets over the ratio. The whole stage
took 64 minutes (R14f: 87).

A reading of R15's routed database before the repair (OpenSTA, func SDC,
slow corner) gave the same endpoint ``u_slot_table.check_map[0]`` at
-0.755 ns with placement parasitics and at -2.341 ns with the extracted
wires. On the extracted wires its worst path runs from
``u_slot_table.b_index[0][1]`` through a ``nand2_2`` that drives 0.181
pF (slew 1.486 ns, 1.261 ns of delay) and an ``a31oi_1`` behind it
(1.402 ns); the repair's ``repair_design`` step is what took the slow
corner from -2.341 to -1.947 ns. The AHB response paths
(``u_ahb.req_addr`` to ``u_regfile.resp_rdata``, bounded at 10 ns as a
crossing) read 6.78 ns of 9.55 ns on the same wires.

5. Final database and the project's own checks
==============================================

``make pnr-gds`` wrote ``6_final`` (core 3,152.38 x 2,099.84 um,
46.62% placed) (fill, extraction, report: 5 min) and
the GDS with the SRAMs' own layouts. The project's own checks on it,
each through its make target with ``PNR_STAGE=6_final``:

.. code-block:: text

    check               result
    four-state          PASS
    floorplan-check     PASS  21,017 passed, 0 failed
    routed-check        FAIL  utilization 47.49% outside 46.0 +- 1.0 (129,720 passed, 1 failed)
    clock-report        FAIL  11 passed, 13 failed
    scan-shift          PASS  12,092 flops on 10 chains
    idle-ratio          PASS  7.769 against 97.697 mW, 7.95% (limit 15%)
    every bad-input case: rejected as it should be (four-state-bad, clock-report-case,
                          scan-shift-bad, idle-ratio-bad)

The clock report at the slow corner with 5% derates:

.. code-block:: text

    region      sinks  nom min  nom max nom mean   spread early min  late max     skew
    ingress       692    3.250    3.782    3.417    0.531     3.088     3.971    0.883
    context      5251    3.317    3.971    3.561    0.654     3.151     4.169    1.018
    verify       1778    3.131    3.366    3.262    0.235     2.975     3.534    0.560
    egress       2869    3.161    3.751    3.290    0.591     3.003     3.939    0.936
    host          416    3.327    3.503    3.435    0.176     3.160     3.678    0.518
    always_on     495    2.971    3.345    3.185    0.374     2.822     3.512    0.690
    all         11501    2.971    3.971    3.418    1.000     2.822     4.169    1.347

Skew at the fast corner is 0.652 ns; ``can_clk`` (2.189 ns late) and
``hclk`` (1.467 ns) are within 3.0 ns, and 10,990 of 11,483 core_clk
flops (95.7%) sit behind a regional gate. R15's tree is new and wider
than R14f's (early 2.883, late 3.903, skew 1.020 ns): it was balanced on
placement estimates, and the routed wires of the context and ingress
trees add the most.

6. Sign-off
===========

``signoff run signoff/sukhona_zgw.toml --record -j 2`` ran on R15's
final database in 1 h 33 min (06:45 to 08:19), its own process at
31.7 GB at most, beside the project's own checks for its first 20
minutes. Its verdict, with the pending rows' reasons left out:

.. code-block:: text

    PASS  lock 2/2, design 14/14, size 2/2, structure 7/7, equiv 6/6,
          lvs 12/12, drc 3/3, crossings 10/10, bench 17/17, coverage 3/3,
          placement 4/4, grid 7/7, gatesim 24/24, power 5/5, ir 2/2,
          routing 6/6, mutants 2/2, parasitics 3/3, corners 12/12,
          macros 15/15, constrained 19/19, sdc 22/22, exceptions 3/3,
          goals 4/4
    FAIL  rtl          7 of 8: nothing fails under the pending row sukhona_zgw:rtl: remove the row
                       (9 of 37135 compare points rest on 20000 random cycles)
    OPEN  antenna      0 of 1: 349 nets break an antenna rule (worst _011468_ on met3,
                       ratio 988.43, at most 400)
    OPEN  electrical   7 of 19: slew/func/ss_100C_1v60: 415 pins over; worst
                       ANTENNA_7910/DIODE 4.901 ns (at most 1); capacitance 29 pins over
                       at ss, worst wire47021/X 270.2 fF (at most 81.49)
    OPEN  slack        47 of 48: setup/func/ss_100C_1v60: -2.3313 ns,
                       u_slot_table.alloc_done[1] to u_slot_table.mapped[0];
                       1297 of 24667 endpoints miss, by 1019 ns in all
    OPEN  clocks       20 of 22: slew/func/tt_025C_1v80 and slew/shift/tt_025C_1v80:
                       736.66 ps (at most 150), u_can_out_fifo.storage[5][0] CLK;
                       2764 of 12092 pins over
    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL sukhona_zgw (not signed off): 24 passed; failed: rtl; open: antenna,
          slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

The rtl check's only failing item is the project's own pending row:
every register and macro input of the final netlist is now paired with
the RTL and shown equal (9 of 37,135 points on random cycles, as in
R15a), so the row ``sukhona_zgw:rtl`` is removed. The mutant check with
the bench of commit f7198a7 catches 26 of 30 mutants and 19 of 20
control mutants: mutant 90 is caught, and 0, 10, 12, 25 and 96 survive.

Against R14f:

- better: worst setup -2.635 to -2.331 ns, failing endpoints 1,713 to
  1,297 and TNS -1,204 to -1,019 ns; the shift-mode miss of -0.207 ns
  is gone (shift setup met at every corner); slew misses at ss 985 to
  415 pins; capacitance misses at ss 40 to 29; worst antenna ratio
  1,720 to 988; hold +0.037 to +0.052 ns; global-route overflow 199 to
  0.
- worse: nets over the antenna ratio 316 to 349; clock slew 631.7 to
  736.66 ps (2,525 to 2,764 pins); the core_clk window (skew 1.020 to
  1.347 ns at ss).
- unchanged: DRC, LVS, routing and IR pass.

The setup miss is the slot table's, as in every run since R12, and the
repair's own estimate before its reroute (-1.192 ns) again did not
hold on the rerouted wires.
