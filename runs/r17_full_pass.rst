=====================================================
R17: full pass with fitted wire values and new RTL
=====================================================

Run R17 is the first layout of the slot table with its pre-read stage and
output registers (RTL of commit 029d1ff, which is 3137e09's logic written
so that Icarus compiles it). It is also the first pass with the wire
values fitted to R15's extraction (``runs/r15_correlation.rst``) in the
placement repair, with repair margins of 20% on slew and capacitance and
a 1,000 um wire bound, and with leaf clusters of 20 sinks within 100 um.
The flow is that of commit 683d1f4. Synthesis and placement ran with
``make flow-place FLOW_CORES=7`` into ``build/flow``, the rest with
``make pnr-input pnr-gds``.

1. Changes and why
==================

.. code-block:: text

    change                                   reason                                   record
    slot table pipeline (RTL 029d1ff)        24 levels, -2.331 ns at ss in R15         design_review 4
    placement estimates with fitted values   stock values miss 20% of signal C, 34%    r15_correlation
                                             of delay; clock delay 1.85 times
    CAP_MARGIN, SLEW_MARGIN 20, 1,000 um     415 slow and 29 over-loaded pins and      r15_new_synthesis
    bound on wires (place_repair.tcl)        349 antenna nets on long wires in R15
    leaf clusters 20 within 100 um           2,715 leaf pins at 160 to 200 ps (tt)     section 2

Global placement keeps the platform's wire values. With the fitted ones,
its first timing-driven repair had not ended after 23 minutes (a stack
trace showed it rebuilding Steiner trees inside ``repairNet``), where the
whole step takes about 27 minutes with the platform's values, so the run
was stopped and ``flow/flow.mk`` now passes ``ZGW_STOCK_WIRE_RC=1`` to
the global placement steps alone.

2. Leaf cluster trial (cts8)
============================

Trial cts8 ran the tree step of commit 683d1f4's scripts on R15's placed
database with the fitted wire values and leaves of 20 sinks within
100 um. Clock pin slew was read at tt on the placement estimate by a
short OpenSTA script over every register clock pin, once with the
platform's values and once with the fitted ones. The same script on
R15's final database with sign-off's tt SPEF counted 2,772 pins over
150 ps, against the 2,764 of R15's sign-off run.

.. code-block:: text

    tree                        pins over 150 ps at tt      worst flop pin    core_clk nominal at ss
                                platform / fitted values    (platform)        (fitted values)
    R15 (30 within 150 um)      2,435 / 6,134               leaf clkbuf_16    3.330 to 3.779 ns (platform)
    cts8 (20 within 100 um)     76 / 213                    leaf clkbuf_16    3.288 to 4.007 ns

Of cts8's 76 pins, 7 are SRAM clock pins and 69 flops (R15: 2,427). The
leaves of 20 went into the flow. The window and skew stay open with this
tree (section 4).

3. Synthesis and placement
==========================

.. code-block:: text

    step                        time       figure
    synthesis (1_2_yosys)       3 min      104,371 cells, 2,839,012 um2 with the SRAMs
                                           (R15: 94,434 cells, 2,782,009 um2)
    floorplan                   2 min      core 3,188.72 x 2,127.04 um, die 6,915,182 um2
    global placement            26 min 27  platform wire values, two timing-driven rounds
    placement repair            about 6    repair_design with margins: 1,749 slew and 196
                                           capacitance violations, 2,156 buffers in 843 nets;
                                           wire bound: 42 buffers on 39 long wires; setup
                                           repair from 919 failing endpoints to -0.161 ns,
                                           TNS -0.36 ns (ss, ideal clocks, fitted values)
    detailed placement          about 5
    floorplan check             21,098 passed, 0 failed, 46.58% placed

The new RTL has 10.5% more cells and 2.0% more area than R15's, so the
core that the floorplan sizes at 46% is 1.2% larger in each direction,
and the die (6,915,182 um2) is 1.1% over the outline goal of the limits
(6,841,000 um2, which was set from R15's cells). The worst path at
placement is no longer in the slot table but the read data of buffer
bank 2 (``g_bank[2].u_buf_bank.rdata1[18]``).

4. Clock tree
=============

The tree step (17 min) ran ``cts_trunk.tcl`` with the new leaves. After
its repair the step read -0.01 ns of setup (TNS -0.03 ns) and +0.03 ns
of hold on placement estimates with propagated clocks (R15: -0.752 ns at
the same point, with the platform's values). The clock report of
``4_cts.odb`` (placement estimates, fitted values):

.. code-block:: text

    region      sinks  nom min  nom max nom mean   spread early min  late max     skew
    ingress      1053    3.358    3.549    3.422    0.192     3.190     3.727    0.537
    context      5818    3.342    4.049    3.573    0.708     3.175     4.252    1.077
    verify       1775    3.379    3.597    3.473    0.219     3.210     3.777    0.568
    egress       2879    3.336    3.577    3.451    0.240     3.170     3.755    0.586
    host          417    3.330    3.517    3.392    0.187     3.163     3.692    0.529
    always_on     496    3.358    4.397    3.492    1.038     3.191     4.616    1.426
    all         12438    3.330    4.397    3.508    1.067     3.163     4.616    1.453
    clock report: 13 passed, 11 failed (skew 0.688 ns at ff)

The always-on branch has one buffer (``clkbuf_2_1_0_clk_always_on_tree``)
that drives the regional enable flops beside their units and an ingress
skid flop, 1.2 ns of slew at tt, and it sets the latest sinks. 199
register clock pins read over 150 ps at tt on the estimate (57 with the
platform's values), 195 of them leaf buffers of the egress and context
trees with 20 sinks.

5. Routing
==========

.. code-block:: text

    step                        time       figure
    global route (5_1_grt)      16 min     overflow 39 after 30 extra iterations (R15: 0),
                                           accepted as before; setup -1.498 ns after repair
                                           on global-route parasitics (margin -1.5 ns),
                                           g_bank[2] read data; antenna repair: 381 nets
                                           over the ratio at first, 8,171 diodes in five
                                           rounds (R15: 7,822)
    detailed route (5_2_route)  35 min     violations after each pass: 109080 76168 70127
                                           9096 860 132 36 0; 221 nets over the antenna
                                           ratio after it (R15: 364)

6. Routed-database repair
=========================

``eco.txt`` of the stage (slow corner on the extracted wires):

.. code-block:: text

    step               setup ss (ns)  TNS ss (ns)  hold ss / tt / ff (ns)   slew / cap violations
    routed (R17)       -2.122         -42.2        +0.070 / -0.044 / -0.081    523 / 37
    repair_design      -1.907         -46.0        +0.070 / -0.044 / -0.081     18 / 35
    setup repair       -1.302         -15.2        +0.070 / -0.044 / -0.081     75 / 35
    hold repair        -1.302         -15.2        +0.261 / +0.118 / +0.052     75 / 35

R15 read -2.341 ns and -543.7 ns at the first line. The slot table no
longer limits: the worst paths end at the read data registers of the
buffer banks, and 35 of the capacitance violations are outputs
(``dout1``) of the SRAM of bank 2, whose nets cross to their registers.
The repair gave 20 chain heads a delay cell and 2 SRAM outputs a buffer;
699 cells were new, resized or moved. The antenna repair on the updated
global route added 15 jumpers and 146 diodes, and the full detailed
route took 2,100 s (violations after each pass: 110986 76707 71086 10031
992 146 42 39 39 0). The whole pass from ``pnr-input`` to the GDS took
116 minutes on 4 to 12 threads (R15: 166).

7. Project's own checks on the final database
=============================================

Each through its make target with ``PNR_STAGE=6_final``; the clock
report reads the sign-off run's extraction of each corner (commit
c7c5ab9), so its slow-corner figures are not comparable with R15's
report, which read one SPEF for both corners (R15 read again that way:
2.952 to 4.482 ns, skew 1.530 ns).

.. code-block:: text

    check               result
    four-state          PASS
    floorplan-check     PASS  21,098 passed, 0 failed (3_place, 46.58%)
    routed-check        FAIL  utilization 47.58% outside 46.0 +- 1.0 (140,045 passed, 1 failed)
    clock-report        FAIL  13 passed, 11 failed
    scan-shift          PASS  13,014 flops on 10 chains
    four-state-bad, scan-shift-bad: rejected as they should be
    clock-report-case   not built: R17's host branch has no delay cell to remove

The first ``routed-check`` and ``scan-shift`` on this database failed on
chain 5: the setup repair after the tree had put a ``bufbuf_16`` clone
between ``g_egress[0].u_egress.read_held`` and the next scan input, and
neither script counted ``bufbuf`` cells as buffers. With that fixed
(commit of this record's run), both pass the chain. The clock report at
the slow corner with 5% derates:

.. code-block:: text

    region      sinks  nom min  nom max nom mean   spread early min  late max     skew
    ingress      1053    3.140    3.480    3.272    0.340     2.983     3.654    0.671
    context      5818    3.197    4.060    3.546    0.863     3.037     4.263    1.226
    verify       1775    3.303    3.529    3.417    0.227     3.138     3.706    0.568
    egress       2879    3.186    3.552    3.369    0.365     3.027     3.729    0.702
    host          417    3.288    3.493    3.369    0.206     3.123     3.668    0.545
    always_on     496    3.093    4.350    3.340    1.258     2.938     4.568    1.630
    all         12438    3.093    4.350    3.449    1.258     2.938     4.568    1.630

Skew at ff is 0.576 ns (met), ``can_clk`` 2.063 ns and ``hclk`` 1.515 ns,
and 11,926 of 12,420 core_clk flops (96.0%) sit behind a regional gate.
The always-on buffer of section 4 is still the latest branch, and the
group tree's upper levels again spread on routed wires. R18 replaces this
tree.

8. Sign-off
===========

``signoff run signoff/sukhona_zgw.toml --record -j 2`` on R17's final
database took 104 minutes beside pass R18's route (R15: 93 minutes
alone). Verdict SIGNOFF FAIL: 24 checks passed; antenna, slack, clocks
and electrical are open, and goals failed on the die area, which this
run's commit adds to ``signoff/pending``.

.. code-block:: text

    figure                              R15            R17
    setup func ss (ns)                  -2.331         -1.162
    failing endpoints, TNS (ns)         1,297, -1,019  49, -12.66
    worst path                          slot table     SRAM dout1 of bank 3 to rdata1
    hold, worst over modes and corners  +0.052         +0.052
    clock pins over 150 ps at tt        2,764          36 (worst 1,158.4 ps)
    port-register skew (ns)             met            0.900 ss, 0.546 tt (limit 0.5)
    slew over 1 ns at ss, pins          415            440
    capacitance over the limit at ss    29             20
    nets over the antenna ratio         349            252
    power (mW), IR drop                 not compared   207.18, 1.311 mV (0.073%)
    die area (um2)                      6,750,549      6,915,182 (goal 6,841,000)
    mutants all, control                26/30, 19/20   27/30, 19/20

The repair's own estimate (-1.302 ns) lies 0.14 ns from sign-off's
figure, against 1.14 ns in R15. The worst path starts at the SRAM of
buffer bank 3, clocked on the falling edge, and runs from ``dout1[19]``
(1.49 ns in the typical-only SRAM view) through 15 buffers that the
wire bound placed along a long route to ``rdata1[19]``: the read data
registers were placed far from their SRAM. The slew misses at ss are
mostly antenna diodes on long nets, and the capacitance misses the SRAM
outputs of bank 3.

9. Not checked
==============

- The port-register skew miss (``g_eth[0].u_port.out_valid``) was not
  traced further than its clock arrival.
- No per-net comparison of placement estimates against this run's
  extraction was made, so the correlation of section 1 is shown only by
  the repair estimate against sign-off.
- The views (``make views``) were not built on R17.
