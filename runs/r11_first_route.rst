==========================================
R11: clock tree and routing of the R10 plan
==========================================

Run R11 repeats the placement of R10 on a new machine (RTL 660d76b,
scripts of commit 13ae825, ``make flow-place FLOW_CORES=10``, 41 minutes)
and carries it through the clock tree and global route. Synthesis gave the
same 95,125 cells, and the placed database passes the floorplan check with
the same count as R10 (21,017 passed, 0 failed), so the placement repeats
at a fixed thread count.

1. Clock tree
=============

``make pnr-cts`` (4 threads, 12 minutes) built the tree of commit c0b4bbf.
After repair the flow SDC gives setup +0.01 ns at ss and hold +0.03 ns at
ff on placement parasitics. ``make clock-report PNR_STAGE=4_cts`` gives:

.. code-block:: text

    region      sinks  nom min  nom max nom mean   spread early min  late max     skew
    ingress       693    3.349    3.685    3.472    0.336     3.182     3.870    0.688
    context      5250    3.339    3.679    3.470    0.340     3.172     3.862    0.691
    verify       1774    3.364    3.586    3.461    0.222     3.196     3.765    0.569
    egress       2869    3.341    3.570    3.449    0.229     3.174     3.748    0.574
    host          416    3.379    3.539    3.429    0.160     3.210     3.716    0.506
    always_on     498    3.375    3.657    3.504    0.282     3.207     3.840    0.633
    all         11500    3.339    3.685    3.464    0.346     3.172     3.870    0.698
    clock report: 14 passed, 10 failed

The window of 3.2 to 3.8 ns is missed by 0.028 ns early and 0.070 ns
late, and the skew at ss is 0.698 ns against 0.6. ``can_clk`` (2.103 ns),
``hclk`` (1.168 ns) and the gating share (95.7%) are met.

A per-sink listing (trial script, not part of the flow) shows that every
leaf net is early or late as a whole, with less than 5 ps between its
sinks. 769 sinks on 31 leaf nets lie under the nominal floor of 3.368 ns
and 895 sinks on 32 leaf nets over the ceiling of 3.619 ns. The late
nets hang below level-2 buffers of the tree builder that drive 16 leaf
buffers over up to 650 um, whose stage takes 0.83 ns against 0.62 ns for
a sibling with 13. The early nets were not padded, because the smallest
pad cell had proved slower than its first estimate, so no cell fitted a
shortfall of 0.12 to 0.15 ns. A trial that made early leaf drivers
smaller (``clkbuf_16`` to ``clkbuf_8`` or ``clkbuf_4``) lowered the load
on their parent and moved the siblings 0.2 to 0.3 ns earlier (earliest
sink 2.688 ns), so it was dropped.

2. Global route
===============

The first ``make pnr-grt`` stopped after 8 minutes:

.. code-block:: text

    met2            960456        285996           29.78%             0 /  1 / 80
    met3            814868        181995           22.33%             3 /  0 / 99
    Total          3401741        889937           26.16%             5 /  3 / 211
    [ERROR GRT-0116] Global routing finished with congestion.

The channel blockages of R10 took the overflow from 28,805 (R9a) to 211.
Of the 93 GCells in the congestion report, 87 lie in the GCell row that an
SRAM's top edge crosses (y = 897.0, 1518.0 and 2070.0 um). The global
router gives that row no vertical capacity, while the tracks above the
edge are free, so the pins of the cells placed in it overflowed
(``capacity:0 usage:1``). ``grt_layers.tcl`` now clears those rows before
routing, with a hard blockage from each macro's top edge to the next GCell
boundary during one legalisation (2,230 um of movement, 13 um at most).
The overflow fell to 121, all at the top edges of the two context SRAMs,
whose own pins lie there. The route goes on with ``-allow_congestion``,
and each incremental route of the repair steps accepts the same overflow.

Setup repair on global-route parasitics found 1,863 failing endpoints and
WNS -1.325 ns, against +0.01 ns after the clock tree on placement
parasitics. It reached -0.811 ns (TNS -441 ns) in 300 moves and made no
progress over the next 400, so the run was stopped. Held to the worst 5%
of endpoints (``TNS_END_PERCENT`` 5) it took the same course (-0.810 ns
after 366 moves, -1.041 ns after 370) and was stopped again. The step now
repairs slew, capacitance and hold only (a setup margin of -1.5 ns, set in
``grt_layers.tcl`` for this step alone), and setup is left to the
extracted layout. That repair found 263 slew, 48 capacitance and 49 hold
misses, resized 244 cells and added 302 buffers.

Antenna repair then found 1,853 violations on the guides. Its incremental
route after the first round stopped, with five rounds and with one:

.. code-block:: text

    [INFO GRT-0012] Found 1853 antenna violations.
    [INFO GRT-0015] Inserted 3974 diodes.
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The edge rows had been opened again once their cells had moved, so
legalisation could have put diodes into them. With the blockages kept
until the diodes were placed, the same step stopped the same way (1,256
violations after the first round, 4,027 diodes, GRT-0232), so that was
not the cause, which is still not found. A run beside it without antenna
repair at global route (``build/pnr_b``) finished, and its database was
taken on. Antenna repair is now left to the rounds that follow detailed
routing (``MAX_REPAIR_ANTENNAS_ITER_DRT``, 5).

The following table gives the global-route attempts. Each took 25 to 31
minutes on 8 threads, or 8 when it stopped at the first route.

=========================================== ========= ============================================
Attempt                                     Overflow  End
=========================================== ========= ============================================
channels blocked (R10 plan)                 211       GRT-0116 at the first route
``-allow_congestion``                       211       GRT-0232 at the first incremental route
edge rows cleared, every route accepts      121       setup repair stalled at -0.811 ns, stopped
setup repair on the worst 5%                121       stalled at -0.810 ns, stopped
setup left to extraction                    121       GRT-0232 in antenna repair (5 rounds)
one antenna round                           121       GRT-0232 in antenna repair
edge rows blocked through antenna repair    121       GRT-0232 in antenna repair
no antenna repair                           121       finished; taken on to detailed routing
=========================================== ========= ============================================

3. Detailed route
=================

``make pnr-route`` (8 threads) ran on the database of the last attempt.
The first two passes of the detailed router took 19 minutes each and
left:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 144805.
    [INFO DRT-0199]   Number of violations = 118450.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   met4
    Metal Spacing        0      0  17169      0   2622      0   1593      6
    Short                0      0  83785     24  10825      0   1916     74
    Total wire length on LAYER met1 = 2465667 um.
    Total wire length on LAYER met4 = 578757 um.

At that rate the route would not have converged in the hours left, so it
was stopped after the second pass. The violations are met1 shorts and
spacing, between the cells' rails and pins, while the guides had used met3
and met4 for only 22% and 16% of their capacity. ``grt_layers.tcl`` now
keeps back 0.50 of met1 and 0.35 of met2 (0.20 each before), which sends
wire up to met3 and met4. Nothing of R11 reached detailed routing, GDS or
sign-off.

4. R12: the frozen RTL
======================

Run R12 placed the frozen RTL of commit 82bff47 with the scripts of this
record (``make flow-place FLOW_CORES=6``, 52 minutes with synthesis).
Synthesis gave 94,846 cells (95,125 in R11). The placed database passes
the floorplan check (21,017 passed, 0 failed), with WNS and TNS -0.01 ns
at ss on ideal clocks. Its clock tree (``make pnr-input pnr-cts
PNR_WORK=build/pnr12``, 12 minutes, beside the detailed route of R11)
gives setup +0.01 ns and hold +0.03 ns after repair, and the following
clock report at ss:

.. code-block:: text

    region      sinks  nom min  nom max nom mean   spread early min  late max     skew
    ingress       694    3.409    3.568    3.480    0.159     3.238     3.746    0.508
    context      5252    3.336    3.580    3.466    0.244     3.169     3.759    0.590
    verify       1774    3.349    3.556    3.428    0.208     3.181     3.734    0.553
    egress       2869    3.312    3.570    3.439    0.259     3.146     3.749    0.603
    host          418    3.375    3.500    3.438    0.125     3.206     3.675    0.469
    always_on     500    3.356    3.784    3.610    0.428     3.188     3.973    0.785
    all         11507    3.312    3.784    3.459    0.472     3.146     3.973    0.827
    clock report: 16 passed, 8 failed

Every gated region now stays under the ceiling, and the late side is
missed only in the always-on branch (3.973 ns), whose single root has no
group below it. The early side is missed in four regions by up to
0.054 ns, for the reason of section 1. Its global route with the
adjustments of R11 (0.20 on met1 and met2) ended with an overflow of 230
and repaired 347 slew, 62 capacitance and 193 hold misses. It was routed
globally again with the adjustments of section 3 (0.50 and 0.35 on met1
and met2). The first route then left an overflow of 7,201, against 230:

.. code-block:: text

    met1            688667        273910           39.77%             3 /  1 / 1779
    met2            767250        299153           38.99%             1 /  3 / 2781
    met3            814858        262969           32.27%             4 /  1 / 1615
    met4            528039        127740           24.19%             1 /  4 / 1026
    Total          2798814        963772           34.44%             9 /  9 / 7201

Wire moved up as intended (met3 demand 182,000 to 263,000, met4 83,000
to 128,000, met1 339,000 to 274,000), but 6,999 of the overflow in the
congestion report lies south of y = 1,000 um and west of x = 1,500 um,
around the context state SRAM, bank 0 and the logic between them and the
south pin edge. The run was stopped there, at the end of the session.
Neither setting is right: the next run should judge a setting between the
two at global route, or keep the larger adjustment only outside that
quadrant, before detailed routing starts.
