=====================================================
R21: the release run of version 1.0
=====================================================

Run R21 is ``make signoff`` on a clean clone of commit fae7d5c with an
empty build folder, started on 2026-12-25 at 08:56: synthesis, floorplan
and placement, the clock trees, global and detailed route, the routed
repair, the final steps and the GDS, the whole sign-off run at ``-j 2``
and the project's own checks. The hand-off views ran beside the sign-off
run (``make views views-check views-check-cases``, and ``make
pnr-image`` for ``routed.png``). The RTL is that of commit 029d1ff. The
verdict is SIGNOFF FAIL: 24 checks passed, rtl failed, and slack,
electrical and goals stay open. The block is not signed off.

1. Stages
=========

Times from the stage logs. Trials R21a, R21s and R21c ran beside the
clock tree, routing and repair stages, so those took longer than alone
(R19's detailed route: 40 min 44 s).

.. code-block:: text

    stage                       time        result
    synthesis                   2 min 26    104,362 cells
    floorplan                   1 min 28    die 3,218.16 x 2,148.80 um
    global placement            29 min 41
    placement repair            6 min 7
    detailed placement          3 min 33
    clock tree                  26 min 54   1,486 inv_16 stem cells, 1,455 delay cells;
                                            groups 3.390 to 3.579 ns nominal at ss (estimates)
    global route                28 min 7    overflow 36
    detailed route              56 min 7    17 passes to 0 violations
    routed repair               78 min      5_4_eco.odb at 12:49 (section 2)
    final steps, GDS            5 min       6_final.gds at 12:54
    sign-off run                1 h 40      12:54 to 14:34, SIGNOFF FAIL
    own checks                  20 min      14:34 to 14:54

Every stage up to the detailed route reproduced R19's and R20's: the
routed repair's first report (setup at ss -2.057 ns, TNS -121.223 ns,
859 slew and 24 capacitance violations, 736,352 instances) and
``5_3_fillcell.odb`` itself are the same, byte for byte. The routed
repair of fae7d5c is the one that trial R20b ran on R20's databases, and
R21's ``6_final.v`` and ``6_final.def`` are byte for byte those of R20b.
R21 is therefore R20b's design, now built from a clean clone and signed
off in full.

2. Routed repair
================

``eco.txt`` of R21, the same as R20b's (``r20_routed_repair.rst`` 5):

.. code-block:: text

    step                                          R21
    setup at ss, routed database                  -2.057 ns, TNS -121.223
    stem relief, padding                          60 delay cells out, 186 in; 261 group roots trimmed
    after the clock balance, repair, hold         -0.511 ns at ss, hold +0.051 ns at ff
    SRAM outputs buffered                         15
    detailed route                                13 passes to 0 violations
    antenna rounds (nets over the ratio)          245, 13, 6, 0

3. Sign-off
===========

``signoff run signoff/sukhona_zgw.toml --record -j 2``: SIGNOFF FAIL,
24 passed; failed rtl; open slack, electrical, goals. The figures are in
``signoff.csv``.

.. code-block:: text

    item                                   R20 (whole run)               R21 (whole run)
    setup func at ss                       -3.913 ns, 301 endpoints,     -4.239 ns, 14 endpoints,
                                           TNS -32.86                    TNS -8.414
    setup func at tt, ff; shift at ss      +0.586, +2.514; +0.122 ns     +0.409, +2.403; +0.147 ns
    hold, both modes, every corner         +0.045 ns (ff)                +0.043 ns (ff)
    rtl (final netlist against the RTL)    pass, 7 of 7                  fail, 4 of 6 (below)
    equiv (final against synthesised)      pass                          pass, 6 of 6
    antenna                                0 nets                        0 nets
    clock slew at tt                       147.25 ps                     142.49 ps
    port-register skew, core_clk at ss     0.115 ns                      0.104 ns
    slew over 1 ns at ss, tt, ff           326, 131, 97 pins             213, 144, 107 pins
    capacitance over the limit at ss       5 pins                        8 pins (worst bank 3 dout1[25],
                                                                         208.4 fF against 27.56)
    die area                               6,915,182 um2                 6,915,182 um2 (goal 6,841,000)
    placed cells, cell area                132,486, 1,100,166 um2        132,580, 1,103,127 um2
    utilisation (sign-off)                 48.39%                        48.43%
    wire length, vias                      8,905,310 um, 1,063,927       8,905,615 um, 1,064,441
    router violations, DRC, LVS            0, clean, 12 of 12            0, clean (3 of 3), 12 of 12
    static IR drop, power                  0.072%, 232.94 mW             0.0725% (1.305 mV), 234.78 mW

The 14 setup misses are 6 read-data registers of bank 3 and 8 ``u_verify``
queue registers, worst ``g_bank[3].u_buf_bank.u_sram/dout1[18]`` to
``rdata1[18]`` at -4.239 ns through the wire-buffer loop round the SRAM
that trial R21a removes (section 5).

The rtl check failed where R20's passed, with the same RTL, the same
synthesised netlist (the two ``1_2_yosys.v`` differ only in the source
paths of their attributes) and an equivalent final netlist (equiv passed):
4,207 of 13,006 registers not shown equal to the RTL (4,204 unmatched, 3
shown different: ``g_egress[2].u_egress.one_ahead``,
``u_verify.record_pending``, ``u_verify.store_valid``), 87 of 498 macro
inputs, 228 registers found in the final netlist alone, against 4 in R20.
R20's run counted 13,123 registers and proved 13,121. The check ran
while trial R21c held up to 13 GB beside it: the machine reached 48.2 GB
used and 98 MB free at 13:47, when the out-of-memory handler stopped
R21c. Run alone on R21's build afterwards (``signoff run --only rtl -j 1``,
25 min, about 23 GB), the rtl check passed, 7 of 7 items, with the same
note as R20's (2 of 39,984 compare points rest on 20,000 random cycles).
The failure is therefore taken to come from the memory shortage; the
release's verdict stays that of the whole run. A first run alone, at
-j 2 beside the CI rehearsal, was stopped by the out-of-memory handler
after 19 minutes.

4. Own checks, clock report and views
=====================================

The project's own checks on R21's final database (``make signoff``'s
list, with ``PNR_STAGE=6_final FLOW_STAGE=3_place``). ``make signoff``
ended with ``make signoff: failed: signoff routed-check clock-report``.

.. code-block:: text

    check                 result
    four-state            PASS (and its bad case)
    floorplan-check       21,098 passed, 0 failed
    routed-check          142,431 passed, 1 failed: utilization 48.43% outside 46 +- 1
    clock-report          20 passed, 4 failed (below)
    clock-report-case     passes: the report on 4_cts without the host delay cells fails as it must
    scan-shift            PASS, 13,014 flops on 10 chains
    scan-shift-bad        both netlist faults rejected
    idle-ratio            PASS, idle 8.759 mW against 147.286 mW at full load, 5.95%
                          (and its bad case)

``make clock-report PNR_STAGE=6_final`` with sign-off's SPEF of each
corner (nominal is the midpoint of early and late latency, with 5%
derates):

.. code-block:: text

    core_clk at corner slow (ns)
    region      sinks  nom min  nom max nom mean   spread early min  late max     skew
    ingress      1050    3.415    3.593    3.504    0.178     3.245     3.773    0.528
    context      5805    3.435    3.666    3.533    0.232     3.263     3.850    0.587
    verify       1769    3.435    3.601    3.506    0.167     3.263     3.781    0.519
    egress       2862    3.439    3.681    3.532    0.242     3.267     3.865    0.598
    host          418    3.429    3.603    3.553    0.174     3.257     3.783    0.526
    always_on     494    3.394    3.555    3.463    0.161     3.224     3.732    0.508
    all         12398    3.394    3.681    3.524    0.287     3.224     3.865    0.641

    core_clk at corner fast: skew 0.286 ns (met)
    can_clk late 1.909 ns, hclk late 1.238 ns at slow (met)
    core_clk flops behind a regional gate: 11,888 of 12,380, 96.0% (met)
    clock report: 20 passed, 4 failed

Every region meets the early bound. Context (3.850 ns) and egress
(3.865 ns) miss the late bound of 3.8 ns, and skew at ss is 0.641 ns
against 0.6 (R20: 3.289 to 4.199 ns, 0.910 ns). Within any of the 1,154
groups the sinks lie within 0.026 ns of each other; the spread is
between groups. Eight groups end over 3.62 ns nominal, the largest
latency that the derated window allows. The balance in the routed
repair had left every group within 3.382 to 3.622 ns; the reroute after
it moved the groups by -0.021 to +0.129 ns (median +0.004 ns, 320 of
1,154 later by more than 0.04 ns), and the eight late ones by 0.003 to
0.107 ns. Section 6 gives the cause found for four of them.

The hand-off views were built from R21's final database and read back
(``make views views-check views-check-cases``, 13 minutes beside the
sign-off run): the LEF with 368 of 368 ports as pins, both SDC files with
every net annotated and no unconstrained endpoint (OpenSTA's setup at
ss on the views, -4.239 ns, is sign-off's), the ss and ff timing models
within 2.0 and 1.2 ps of OpenSTA on the netlist and SPEF over 505 arcs,
and the GDS with the SRAM layouts and fill; every damaged copy was
rejected. The views are not committed. ``routed.png`` is R21's.

5. Trial R21a: detour chains out of the routed repair
======================================================

On R20b's final database, bank 3's read-data nets left the SRAM's top
edge, ran down its right side, under it and up its left side, through up
to 19 wire buffers, to capture registers standing 9 to 30 um from their
pins. The buffers come from the repair at global route, which buffered
each net along its global route. A scan of R20's ``5_3_fillcell.odb``
(which equals R21's) for runs of buffers, each but the last driving only
the next, found 74 chains whose path from source pin through every buffer
to the farthest load is over three times, and over 200 um more than, the
distance from source to that load: 524 buffers, bank 2 and 3 read data,
``u_context`` and ``u_route_table`` read data and a few long AHB and
counter nets among them.

The routed repair after the release commit takes such chains out before
its own repair (``eco_chains.tcl``):

* chains that span up to 150 um lose their buffers, and the antenna
  diodes on their nets are removed, before the incremental global route
  starts;
* the loads of each chain's last net move to its source net in odb, so
  that the incremental route takes the joined net as changed and routes
  it again;
* chains that span more would need a new buffering that the repair cannot
  time (the nets it changes keep their extracted parasitics, RSZ-0075),
  so their buffers are laid on the straight line from source to load when
  that line keeps 10 um from every macro, and stay otherwise.

A first attempt with ``remove_buffers`` stopped at GRT-0703, because the
resizer joins the two nets' global routes at the buffer, and the routes
read from the routed database do not end there. The second crashed in the
antenna repair (signal 11 in ``RepairAntennas::setDiodeLoc``): the repair
names a new diode ``ANTENNA_<count + 1>``, and with 176 diodes removed
that name already existed. The diodes above the count now take the free
numbers. A short probe on the same database (global route only) showed
every joined read-data net routed within 7 to 21 um by 21 to 41 um of
guides, against their 2.3 to 2.9 mm loops.

R21a ran the repair with these changes on R20's routed database (the same
database as R21's, section 2), at 6 threads beside R21's own stages, then
the final steps, the GDS and the hand-off views with their OpenSTA
read-back at ss. It had no sign-off run.

.. code-block:: text

    item                                        R20b (release flow)       R21a (chains out)
    detour chains, buffers removed              none                      66 chains, 497 buffers, 176 diodes
    long chains laid straight                   none                      0 of 8 (each line passes a macro)
    SRAM outputs buffered                       15                        9
    setup at ss, repair's own estimate          -0.511 ns, TNS -1.537     -0.017 ns, TNS -0.017
    capacitance violations after repair_design  15                        8
    detailed route                              13 passes to 0            10 passes to 0 (4,487 s)
    antenna rounds (nets over the ratio)        245, 13, 6, 0             234, 20, 4, 0
    diodes added by the repair                  877                       934
    setup func at ss, OpenSTA on the views      -4.239 ns, 14 endpoints,  -0.265 ns, 8 endpoints,
                                                TNS -8.41                 TNS -1.50
    setup shift at ss, OpenSTA on the views     +0.147 ns                 +0.332 ns
    slew over 1 ns at ss, OpenSTA               not read                  206 pins on 14 nets
    capacitance over the limit at ss, OpenSTA   not read                  3 pins (wire45850, wire45841, wire45846)
    core_clk derated at ss (clock report)       3.224 to 3.865 ns,        3.226 to 3.854 ns,
                                                skew 0.641 ns             skew 0.628 ns
    clock report                                20 passed, 4 failed       20 passed, 4 failed

Bank 3's read data no longer appears among the misses. All eight are
``u_verify`` queue registers (``q_length``, ``q_profile``, ``q_slot``),
worst ``u_verify.stage_2_bypass`` to ``q_length[12]`` at -0.265 ns: 30
logic levels, of which about 2.3 ns lie in four long nets (``place36134``
and ``place36133`` at 0.25 pF, ``load_slew45148`` at 0.38 pF and
``wire45147`` at 0.27 pF, the last with 1.145 ns of delay). The 206 slew
pins hang on 14 nets, 179 of them antenna diodes; the three ``clkbuf_1``
wire buffers of two of the eight long chains drive 0.12 to 0.21 pF, and
``u_route_table.u_sram/addr0[1]`` reads 3.98 ns behind a ``buf_12``.

The change is in the flow after the release commit. It has not run in a
full pass or a sign-off run.


6. Trial R21s: stems round the macros
======================================

On R20b's final database eight stretches of the stem trees ran straight
over an SRAM bank: the tree step lays repeaters on the straight line from
one stem cell to the next, and ``free_point`` moves those that fall inside
a macro to its nearest edge, so the stretch between two of them crosses
the bank (444 to 636 um) and is routed round it. ``clk_egress_branch_11``'s
repeater drove 0.350 pF at ss, against 0.15 pF planned. Four of the eight
groups that ended over the ceiling of 3.62 ns nominal lie below such a
stretch (``clk_egress_root_9``, 16 and 17 below ``clk_egress_branch_5``
and 11, ``clk_context_root_528`` below ``clk_context_branch_241``). Their
latencies rose by 0.07 to 0.10 ns between the balance in the routed
repair and the final route.

``cts_stem.tcl`` now routes a stem round a macro whose halo its straight
line enters, by one corner or two corners of one side, whichever gives
the shorter path with no leg into the macro, and places the repeaters
along that path. A first version always took both corners of a side and
put ``clk_verify_root_2`` to 5 at 3.83 to 3.87 ns nominal; with the
shorter choice the tree step on R21's ``3_place.odb`` (3 threads) gave:

.. code-block:: text

    item                                         R21 tree step             R21s
    stems run round a macro                      none                      33
    stretches over a macro (final tree)          8                         0
    inv_16 stem cells                            1,486                     1,490
    stem delay cells                             1,455                     1,404
    group latency, placement estimates, ss       3.390 to 3.579 ns         3.390 to 3.591 ns

R21s then ran the global route (6 threads, 21 min 30 s). Group latencies
on the global-route parasitics, read with the route guides file (which
lacks the diodes inserted after it, so the values sit about 0.7 ns under
the clock report's and only the difference between the two trees is
used):

.. code-block:: text

    group                              R21      R21s     change
    clk_egress_root_5 to 9 (5 groups)  3.10 to 3.16   2.78 to 2.89   -0.23 to -0.34 ns
    clk_egress_root_16, 17             2.91, 2.96     2.79, 2.83     -0.13 ns
    standard deviation of 1,154 groups 0.134 ns       0.126 ns

The change is in the flow after the release commit. It has not been
routed in detail, and the window after the routed repair is not known.


7. Trial R21c: both changes from the clock tree on
==================================================

R21c took R21s's clock tree and global route (overflow 35, against R21's
36) through the detailed route (8 threads, 47 min 33 s, 14 passes to 0
violations) and the routed repair with the detour chains out. The
out-of-memory handler stopped the repair in its detailed route, beside
R21's sign-off run, so R21c has no final database. The repair's own
report before its reroute, beside R21's:

.. code-block:: text

    item                                        R21 (= R20b)             R21c
    setup at ss, routed database                -2.057 ns, TNS -121.2    -3.553 ns, TNS -183.2
    detour chains, buffers removed              none                     57 of 62 chains, 349 buffers
    stem delay cells removed, added             60, 186                  34, 260
    group latency at ss after the balance       3.382 to 3.622 ns        3.377 to 3.610 ns
      (nominal, extracted routed wires)         (sd 0.044 ns)            (sd 0.041 ns)
    setup at ss after the repair (estimate)     -0.511 ns                +0.174 ns

Its reroute and the window on the final wires are not known.


8. Open at release
==================

* Setup at ss, -4.239 ns on 14 endpoints: bank 3's read data through the
  loop round the SRAM, which the flow after the release removes (R21a:
  -0.265 ns on 8 ``u_verify`` endpoints, by OpenSTA on its views), and
  the ``u_verify`` queue registers, whose paths carry about 2.3 ns in
  four long nets.
* The rtl check, failed in the whole run when the machine ran out of
  memory, and passed when run alone on the same build.
* Slew and capacitance: 213 and 8 pins at ss, on a few long nets driven
  by wire buffers, most of the slew pins antenna diodes.
* The clock window: context and egress up to 3.865 ns against 3.8, skew
  0.641 ns at ss against 0.6.
* Routed utilization 48.43% (46% +- 1) and the die 1.1% over the outline
  goal.

Not run on R21: the flow after the release (R21a to R21c) in a full pass
or a sign-off run.
