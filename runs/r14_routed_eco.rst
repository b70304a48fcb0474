==================================================
R14: antenna repair on the global route, routed ECO
==================================================

Run R14 takes R13's clock-tree database (frozen RTL 82bff47, placement
and tree unchanged) through a new global route with antenna repair, the
detailed route and the final steps. Trials R14a to R14e belong to it:
R14a repaired antennas on R13's global route, and R14b, R14c and R14e
tried the repair on the routed database (``flow/scripts/eco.tcl``).
Every step ran with the thread counts of ``flow/pnr.mk``.

1. Why
======

R13 closed its detailed route with 1,480 nets over the antenna ratio. Its
repair after the detailed route inserted 3,908 diodes, let the legaliser
move cells under finished wiring, and the route that followed restarted
at 101,043 violations and stalled at 902. R13 also left setup repair to
the extracted layout (``SETUP_SLACK_MARGIN`` -1.5 at global route,
because global-route parasitics read about 1 ns better than the final
SPEF: -1.497 against -2.454 ns), but no stage repaired on the extracted
layout, and hold at the typical corner and on the scan inputs was never
seen by the flow's repair.

2. Antenna repair on the global route
=====================================

``flow/scripts/grt_antennas.tcl`` now runs ``repair_antennas -iterations
5 -ratio_margin 30 -allow_congestion`` after the global route. The
router inserts jumpers first and diodes where a jumper is not enough.
The trial R14a (R13's ``5_1_grt.odb`` in a work folder) showed that the
incremental route no longer stops (R11 had stopped with GRT-0232 before
``-allow_congestion`` existed in the flow):

.. code-block:: text

    [INFO GRT-0012] Found 3114 antenna violations.
    [INFO GRT-0302] Inserted 2152 jumpers for 1782 nets.
    [INFO GRT-0015] Inserted 5856 diodes.
    ...
    [INFO GRT-0015] Inserted 130 diodes.
    [INFO ANT-0002] Found 4 net violations.

R14 itself (``make pnr-grt``, 846 s) inserted 2,237 jumpers and 9,217
diodes in five rounds and left 7 nets over the ratio on the global route.
The overflow stayed at 199, as in R13. The detailed route (``make
pnr-drt``, 12 threads) went from 122,910 violations after the first pass
to 0 after the fourteenth, in 2,122 s (R13: 116,653 to 0 in 1,984 s).
Its antenna check then found 370 nets and 490 pins over the ratio,
against 1,480 nets in R13.

3. Repair on the routed database
================================

``flow/scripts/eco.tcl`` reads the routed database with the slow, typical
and fast views, extracts the wires with OpenRCX and reads them for each
corner, and reads the flow SDC on them. It gives each scan chain's head
flop a delay cell (scan_in to the head flop is timed only in shift mode,
so the flow's hold repair never saw it), buffers the SRAM outputs over
their 27.56 fF limit, and runs ``repair_design``, ``repair_timing
-setup`` (0.2 ns margin, half the failing endpoints) and ``repair_timing
-hold`` (0.05 ns). Cells that the repair leaves alone are locked while
the new and resized ones are legalised. The figures below are its own
report (``eco.txt``) on R14's route, at each corner with the extracted
wires (nets that the repair changed have global-route estimates):

.. code-block:: text

    step               setup ss (ns)  TNS ss (ns)  hold ss / tt / ff (ns)   slew / cap violations
    routed (R14)       -1.934         -811.9       +0.272 / +0.063 / -0.002  2,698 / 30
    repair_design      -2.068         -814.0       +0.272 / +0.063 / -0.002    476 / 20
    setup repair       -1.351         -231.4       +0.272 / +0.063 / -0.002    476 / 20
    hold repair        -1.351         -231.4       +0.361 / +0.121 / +0.052    476 / 20

The setup repair stops at ``u_slot_table.b_index`` to ``check_map``, the
slot table's path of about 24 stages (R13 record, section 6). It gave
up rebuffering on many drivers (``RSZ-0075 makeBufferedNet failed``).

Rerouting the changed nets did not work with this OpenROAD:

- R14b (R13's routed database): the detailed router stopped with
  ``DRT-1010 Unsupported non-orthogonal wire`` on 112 nets that the repair
  had not touched. Each error lies at a wire extension point that R13's
  own detailed route had written (``net32450``: extension at 2512.29,
  795.43, the begin of the reported segment); the router misreads such a
  point where the path turns. 1,686 nets of R13 carry such points.
- R14c (R14's routed database, those nets' wires removed too): the router
  laid every net again beside the wires it had read, with 1,847,978
  violations after the first pass (1,054,060 met2 shorts). It was stopped.
- R14e removes every signal wire (105,625 nets) after the incremental
  global route, repairs antennas on that route 50% under the limit, and
  routes the whole design again. The repair added 512 jumpers and 11,338
  diodes to R14's 9,217, and the detailed route took 6,421 s and ended
  after 64 passes with 65 violations (40 met1 shorts, 21 met2 shorts, 4
  met1 spacing) and 333 nets over the antenna ratio.

R14e's database has shorts, so it is not carried to the GDS; the ECO
stays as ``make pnr-eco``, outside the chain, and R14's route goes to the
GDS unrepaired. The diodes of the second repair are the likely cause of
the shorts (20,555 diodes in all, most of them on met1 beside the pins
they guard); a repair that keeps the first round's margin, or that
inserts hold and slew buffers only, is the next trial.

4. Final database
=================

``make pnr-gds`` wrote ``6_final`` and the GDS from R14's route. The
final netlist (``6_final.v``) is byte for byte R13's, since the flow
writes no diode into it and the repairs up to the detailed route made
the same changes.

The project's own checks on it (each through its make target, with
``PNR_STAGE=6_final``):

.. code-block:: text

    check               result
    routed-check        FAIL  utilization 47.52% outside 46.0 +- 1.0 (129,953 passed, 1 failed)
    clock-report        FAIL  13 passed, 11 failed: early 2.922 ns, late 3.911 ns, skew 0.989 ns at ss
    scan-shift          PASS  12,092 flops on 10 chains
    idle-ratio          PASS  8.395 against 98.869 mW, 8.49%
    four-state, floorplan-check and every bad-input case: pass

The clock report first counted 111 antenna diodes on the tree's wires as
core_clk sinks (early latency 1.400 ns); ``clock_sinks.tcl`` now skips
them, and the figures above are from the corrected report. R14's tree is
R13's, and its routed clock wires give a smaller spread (skew 0.989 ns
against 1.459 ns).

5. Sign-off
===========

``signoff run signoff/sukhona_zgw.toml --record -j 3`` ran first, alone
beside the project's checks, and was stopped by the kernel's
out-of-memory handler after 40 minutes, its own process at 31.7 GB
(earlier whole runs of R13 at ``-j 8`` ended the same way).

A second whole run at ``-j 2``, alone on the machine for its first 15
minutes and beside lighter work after that, completed in 106 minutes.
Its own process held 30 to 31 GB throughout, and the machine's use
peaked at 48 GB for a minute while the rtl check's Yosys (11.7 GB) ran.
Its verdict, with the pending rows' reasons left out:

.. code-block:: text

    PASS  lock 2/2, design 14/14, size 2/2, structure 7/7, equiv 6/6,
          crossings 10/10, lvs 12/12, drc 3/3, coverage 3/3, bench 17/17,
          power 5/5, gatesim 24/24, parasitics 3/3, corners 12/12, grid 7/7,
          placement 4/4, mutants 2/2, constrained 19/19, exceptions 3/3,
          sdc 22/22, macros 15/15, ir 2/2, routing 6/6, goals 4/4
    OPEN  rtl          4 of 6: 6634 of 11127 registers' next states differ from the RTL;
                       60 of 498 macro inputs differ from the RTL
    OPEN  antenna      0 of 1: 370 nets break an antenna rule (worst ratio 531.98 at _160255_/A2)
    OPEN  electrical   7 of 19: slew/func/ss_100C_1v60: 3334 pins over; worst
                       u_ctx_state.u_sram/csb0 7.185 ns (at most 1); capacitance 30 pins over
                       at ss, worst place36622/X 806.8 fF (at most 353.4)
    OPEN  slack        47 of 48: setup/func/ss_100C_1v60: -2.2002 ns,
                       u_slot_table.alloc_done[0] to u_slot_table.mapped[14];
                       2042 of 24666 endpoints miss, by 1383 ns in all
    OPEN  clocks       20 of 22: slew/func/tt_025C_1v80: 634.75 ps (at most 150),
                       g_egress[0].u_egress.done_count[0] CLK; 2558 of 12092 pins over
    N/A   record       31 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sukhona_zgw (not signed off): 24 passed; open: rtl, antenna, slack,
          clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Hold is met in both modes at every corner (worst +0.013 ns at ff), so
R13's hold misses (-0.066 ns at most) are gone with R14's route. Setup
at tt and ff and in shift mode is met. The slow-corner setup miss is
smaller than R13's (-2.605 ns) and sits on the slot table's allocation
paths as before. Slew got worse than in R13 (1,457 pins at ss), and an
antenna diode is the second worst pin, so the diodes that the global
route's antenna repair adds after the flow's ``repair_design`` are the
likely cause. ``runs/signoff.csv`` is the command's own output of this
run (``--record``), and the project's row for the record is removed.

6. Routed-database repair in the chain (R14f)
=============================================

R14e's 65 shorts all lay on seven long nets that cross
``u_ctx_state.u_sram`` (x 54.7 to 534.5 um, y 500.3 to 897.8 um), each
between the net and the SRAM's obstruction on met1 or met2. Such a net
carried up to 30 diodes, most of them from R14e's second antenna repair
50% under the limit (``net46467``: a ``buf_16`` at x 40.5 um driving a
buffer at x 578.7 um, with 27 diodes). R14f runs the same stage with the
antenna repair kept at the first round's margin of 30%, and the stage now
fails, without writing ``5_4_eco.odb``, when the detailed route ends with
any violation.

The repairs before the route are R14e's, with the same report
(``eco.txt``): 10 chain heads and 11 SRAM outputs buffered, 1,146 cells
new, resized or moved, 2,963 nets changed, and at the slow corner setup
-1.934 to -1.351 ns (TNS -811.9 to -231.4 ns) and hold +0.361 / +0.121 /
+0.052 ns at ss, tt and ff. The antenna repair on the updated global
route then found 127 violations and added 107 jumpers and 458 diodes in
five rounds, whose last still found 4 violations (R14e had added
11,338 diodes). The detailed route (12 threads) took 4,358 s:

.. code-block:: text

    violations after each pass: 127961 92791 85959 17203 4189 1263 473 284 232 155
                                71 5 5 3 3 3 1 ... 1 0   (40 passes)
    detailed-route violations: 0
    [INFO ANT-0002] Found 316 net violations.

One met1 short stayed for 22 passes and was cleared in the last.
``flow/pnr.mk`` now takes the routed design (``5_route.odb``) from this
stage, so the GDS carries the repairs. R14's final database, netlist,
SPEF and GDS were kept aside before ``make pnr-gds`` wrote R14f's.

The project's own checks on R14f's final database (each through its make
target, with ``PNR_STAGE=6_final``):

.. code-block:: text

    check               result
    routed-check        FAIL  utilization 47.64% outside 46.0 +- 1.0 (130,186 passed, 1 failed)
    clock-report        FAIL  13 passed, 11 failed: early 2.883 ns, late 3.903 ns, skew 1.020 ns at ss
    scan-shift          PASS  12,092 flops on 10 chains
    idle-ratio          PASS  8.386 against 98.995 mW, 8.47%
    clock-report-case, scan-shift-bad, idle-ratio-bad: pass

The following table compares them with R14's.

=============================== ============== ==============
Figure                          R14            R14f
=============================== ============== ==============
Routed utilization              47.52%         47.64%
core_clk early, late (ss)       2.922, 3.911   2.883, 3.903
core_clk skew (ss, ff)          0.989, 0.488   1.020, 0.496
can_clk, hclk insertion (ss)    2.048, 1.525   2.046, 1.544
Idle ratio                      8.49%          8.47%
=============================== ============== ==============

The clock tree is R13's in both, so the clock figures move only with the
routed wires.

A whole sign-off run on R14f (``signoff run signoff/sukhona_zgw.toml
--record -j 2``) gave the same open checks as R14's:

.. code-block:: text

    OPEN  antenna      316 nets; worst net26584 on met1 at _106207_/B (ratio 1720.30, at most 400.00)
    OPEN  electrical   7 of 19: slew/func/ss_100C_1v60: 985 pins over; worst ANTENNA_7628/DIODE 4.678 ns;
                       capacitance/func/ss_100C_1v60: 40 pins over; worst wire46980/X 245.2 fF (at most 81.49)
    OPEN  slack        46 of 48: setup/func/ss_100C_1v60: -2.6346 ns, u_slot_table.b_index[0][8]
                       to u_slot_table.check_map[1]; 1713 of 24666 endpoints miss, by 1204 ns in all
                       setup/shift/ss_100C_1v60: -0.20691 ns, u_ahb.req_addr[6] to
                       u_regfile.resp_rdata[1]; 3 of 24674 endpoints miss, by 0.3943 ns in all
    OPEN  clocks       20 of 22: slew/func/tt_025C_1v80: 631.7 ps (at most 150); 2525 of 12092 pins over
    OPEN  rtl          4 of 6: 6633 of 11127 registers' next states differ from the RTL
    PASS  lock, design, size, structure, equiv, crossings, placement, bench, coverage, drc,
          gatesim, power, lvs, grid, parasitics, corners, mutants, ir, macros, constrained,
          exceptions, sdc

The repair took slew misses at ss from 3,334 to 985 pins, failing setup
endpoints from 2,042 to 1,713 and the total from -1,383 to -1,204 ns, and
kept hold met. The worst setup path got worse (-2.200 to -2.635 ns), and
three AHB response paths in shift mode now miss by up to 0.207 ns; their
cause has not been read. The repair's own estimate (-1.351 ns) was made
before the reroute, on the old wires for unchanged nets and global-route
estimates for changed ones, so the full reroute moved the slot table's
paths. Whether R14f or R14 is the better base is open: R14f is in the
chain because it closes most electrical misses, and the shift-mode miss is
the price. The run ended SIGNOFF OPEN (24 passed, routing 6 of 6, IR drop
0.07%), in 6,257 s, and ``runs/signoff.csv`` now holds its figures.
