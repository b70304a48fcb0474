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

So the route converges after all, and the step now runs to the end, with
two rounds of antenna repair after it. The database of the four passes
was kept and carried on to the final report and the GDS as a fall-back
(R13f).
