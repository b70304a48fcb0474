=====================================================================
R23: layout of the RTL of 233618a, to GDS, before its sign-off run
=====================================================================

Run R23 is ``make signoff`` on a clean clone of commit 233618a with an
empty build folder in ``/var/cache``, started on 2026-12-26 at 05:47 on the
machine of R22 (15 cores at 2.0 GHz). Its RTL mends the four defects that
f5a0622 mended, with the routing-table write forwarded to verify's read
register in the table's wrapper instead of held (R22, section 3). Its
flow is R22's, with each stage kept by the content of its inputs
(``scripts/stage.py``), so that ``make signoff`` in the same clone goes on
from its last finished stage.

The first ``make signoff`` was stopped at 07:54 in its global route.
``make signoff`` in the same clone, started at 09:03, kept every stage up
to ``4_cts.odb`` by its key (the placed database is copied again, the
clock-tree result is kept) and ran the global route, the detailed route
and the routed repair. It was stopped at 14:40 in the first antenna
round of the routed repair, which had then run for 3 h 10 min, so R23 has
no routed-repair result, no final database and no GDS, and neither the
sign-off run nor the project's own checks ran on it.

``make signoff`` in the same clone, started again at 16:10, kept every
stage up to ``5_3_fillcell.odb`` by its key and ran the routed repair a
second time (section 4.1). At 19:53, 3 h 45 min in and still in the
first antenna round, it was stopped for commit cf45ef9 (with 9d600d9),
which makes the routed repair six stages that each keep a database. The
clone was then pulled to 9d600d9, which changes the flow and documents
only; the stages up to ``5_3_fillcell.odb`` kept their keys, the new
repair stage wrote ``5_4_1_eco_repair.odb`` with its key at 20:22, and
the route stage that follows it was stopped at the end of the session
(section 6).

``make signoff`` in the same clone, started again on 2026-12-27 at 00:04,
kept every stage up to ``5_4_1_eco_repair.odb`` and ran the route stage,
the three antenna rounds, the filler cells, the final steps and the GDS
(``6_final.gds`` at 05:00, section 6). Its sign-off run, which follows the
GDS, was stopped at once, since it could not end within the session; the
whole sign-off run and the project's own checks have not run on R23.

1. Stages
=========

Times from the stage logs. The function checks of 233618a and trial R22m
(``r22_relayout.rst`` 2) ran beside synthesis and global placement, and
the partial sign-off runs of section 5 beside the global and detailed
route.

.. code-block:: text

    stage                       time        result
    synthesis                   4 min 5     104,885 cells (R22: 104,986)
    floorplan                   2 min 9
    global placement            55 min 18   worst slack -1.50 ns at ss (ideal clocks)
    placement repair            10 min 45   -1.99 ns before repair
    detailed placement          5 min 59    worst slack +0.64 ns at ss (ideal clocks); 3_place.odb at 07:07
    clock tree                  39 min 42   35 stems round a macro; 1,573 inv_16, 1,180 buf_16 stem
                                            cells, 1,246 delay cells; repair to 0.000 ns, 16 hold buffers
    global route                40 min      09:03 to 09:43; overflow 51 (R21: 36, R22: 88);
                                            995, 542 and 442 diodes in three antenna rounds
    detailed route              1 h 45      09:43 to 11:28; 17 passes to 0 violations,
                                            9,272,045 um of wire, 1,091,205 vias
    routed repair               11:29 to 14:40, stopped (section 4): repair 35 min,
                                            reroute 2 h (17 passes to 0 violations), antenna
                                            round 1 still in its detailed route
    routed repair, again        16:10 to 19:53, stopped (section 4.1): repair 36 min,
                                            reroute 1 h 59 min (17 passes to 0 violations),
                                            antenna round 1 at 217 violations after 13 passes
    repair stage (cf45ef9)      27 min      19:55 to 20:22; 5_4_1_eco_repair.odb, eco.txt as before
    route stage (round 0)       from 20:22  stopped at the end of the session in its sixth pass
                                            (section 6)
    route stage (round 0),      2 h 32 min  2026-12-27, 00:04 to 02:36; 17 passes to 0 violations,
    again                                   9,171,766 um of wire, 1,087,818 vias; 282 nets over
                                            the antenna ratio (section 6)
    antenna round 1             1 h 37 min  02:36 to 04:13; 563 diodes, 22 passes to 0, 18 nets left
    antenna round 2             29 min      04:13 to 04:42; 51 diodes, 11 passes to 0, 1 net left
    antenna round 3             8 min       04:42 to 04:51; 4 passes to 0, 2 nets left (section 6)
    filler cells                1 min       5_4_eco.odb at 04:52; 542,632 filler cells, 737,607
                                            instances
    final steps, GDS            9 min       6_final.odb at 05:00, 6_final.gds at 05:00:42

2. Clock tree
=============

The balance at the tree step (placement estimates, nominal at ss) left
the 1,155 group roots between 3.349 and 3.700 ns, two of them over the
ceiling of 3.62 ns: ``clk_egress_root_124`` (16 sinks, 3.700 ns) and
``clk_egress_root_127`` (15 sinks, 3.629 ns). On R22's placement the same
scripts left 37 over, up to 4.035 ns (``r22_relayout.rst`` 2), so the
late egress groups follow the placement of the egress registers, not the
tree step alone.

3. Global route
===============

The global route ended with an overflow of 51 (met2 12, met3 11, met4
28), accepted with ``-allow_congestion`` as in every run since R13. Its
repair (``5_1_grt.log``) found 334 slew and 85 capacitance misses and
put 614 buffers on 222 nets and resized 284 cells (22 min). Setup at ss then failed on 4 endpoints only, all read-data
registers of SRAM bank 3: ``repair_timing`` took the worst from -9.589 to
-2.304 ns (``g_bank[3].u_buf_bank.rdata1[21]``) by removing 59 buffers and
sizing 34 cells, and stopped there, as the flow allows down to -1.5 ns of
margin at this stage. Hold needed 6 buffers. The antenna repair then added 995, 542 and 442
diodes in three rounds and left 13 nets over the ratio for the routed
repair. The verify lookup of the
routing table, which limited R22 at this stage (-2.321 ns), is not among
the misses: the table's wrapper of 233618a forwards the written word into
the read register instead of holding the write.

4. Routed repair
================

``eco.txt`` of R23 (``flow/scripts/eco.tcl`` with the detour chains taken
out, ``eco_chains.tcl``), beside R21's:

.. code-block:: text

    step                                          R21                        R23
    setup at ss, routed database                  -2.057 ns, TNS -121.223    -1.949 ns, TNS -223.636
    hold at ff, routed database                   not in the table           +0.015 ns
    slew, capacitance violations                  859, 24                    711, 25
    detour chains                                 not taken out              86 (64 up to 150 um, 22 longer);
                                                                             408 buffers and 627 diodes out,
                                                                             22 buffers laid straight,
                                                                             11 chain heads given a delay cell
    SRAM outputs buffered                         15                         16
    clock delay cells added by the balance        not in the table           306
    after the balance                             not in the table           -1.336 ns at ss
    after repair_design                           not in the table           -1.311 ns; 245 slew, 15 capacitance
    after setup repair                            -0.511 ns (with hold)      +0.047 ns at ss, TNS 0
    after hold repair                                                        +0.047 ns at ss, hold +0.051 ns at ff
    slew, capacitance violations left             not in the table           225, 15 (SRAM banks 2 and 3 dout1)
    cells new, resized or moved                   not in the table           1,634; 2,448 nets touched
    signal wires removed for the reroute          not in the table           119,303
    detailed route                                13 passes to 0 violations  17 passes to 0 violations (7,186 s)
    antenna rounds (nets over the ratio)          245, 13, 6, 0              282, then stopped in round 1 (twice)

The repair part (extraction of three corners, chains, balance, repairs,
antenna diodes) wrote ``5_4_eco_unrouted.odb`` at 12:04, 35 minutes in.
The reroute took 2 h and 17 passes (R21: 13 passes). After it, 282
nets were over the antenna ratio (R21: 245); the first round's repair
took 38 s and its detailed route started from 11,224 violations, down
to 885 after seven passes at 14:31. The stage writes its result only at
its end, so the stop lost all 3 h 10 min of it.

4.1 Second attempt and the split
--------------------------------

The second attempt repeated the first: its ``eco.txt`` is identical line
for line up to the reroute, and the reroute again ended after 17 passes
with 0 violations (1 h 58 min 31 s; 9,171,766 um of wire, 1,087,818
vias) and left 282 nets over the antenna ratio. The repair on the global
route before it had added 31 diodes and found no net over the ratio on
the global route (30% margin). The 282 nets are over the ratio on met3
(190 layer entries), met1 (102), met2 (60) and met4 (6), at a median of
1.35 times the limit and up to 10.5 times (``eco_drt_antennas_0.log``),
so the global route's estimate misses what the detailed route lays.
Round 1 added 563 diodes in 44 s, and its detailed route went from
11,224 violations after its first pass to 4,334, 1,730, 949, 782, 621,
247, 243 and 217 after its thirteenth; the last five passes took 6 to 8
minutes each with CPU time about equal to elapsed time, so one thread
worked at a time. The first route of the repaired design took 17 passes
to 0 in 2 h; round 1 had used 1 h 5 min when it was stopped.

The repair stage of cf45ef9 is the code of the repair part unchanged. It
took 27 minutes (the first and second attempts' repair parts: 35 and 36
minutes), and its ``eco.txt`` is again identical to the
first attempt's. The route stage reads the global route and the routing
layers that the repair stage stores in its database: on the first
attempt's unrouted database, 121,816 of 122,080 nets carry guides, and
the block keeps met1 to met4 as its routing layers.

The 15 capacitance misses left are ``dout1`` pins of SRAM banks 2 and 3,
on read-data nets that leave the macro's top edge. As in R21, the reroute
removes every signal wire (119,303), not only the 2,448 nets that the
repair touched, so the repair's own estimate (+0.047 ns) holds only as far
as the new route resembles the old one (R21: -0.511 ns before the reroute,
-4.239 ns at sign-off).

5. Partial sign-off runs on the clock-tree database
===================================================

While the global and detailed route ran, ``signoff run --only ... -D
stage=4_cts`` judged the post-tree database of R23 with its own
``--out`` folder. These runs are no sign-off (SIGNOFF PARTIAL); the final
netlist differs from this one by the routing stages' repairs, so they
show only that nothing found before routing stands in the way.

.. code-block:: text

    check        result on 4_cts.odb                               time
    crossings    pass, 10 of 10                                    71 s
    structure    pass, 7 of 7                                      50 s
    equiv        pass, 6 of 6 (scan_en = 0, test_mode = 0)         81 s
    placement    pass, 4 of 4                                      79 s
    macros       pass, 15 of 15                                    82 s
    size         pass, 2 of 2 (figure synth_cells 1.0488e+05)       30 s
    gatesim      pass, 24 of 24                                    709 s
    rtl          pass, 7 of 7; 5 of 40,083 compare points rest     2,470 s at -j 4
                 on 20,000 random cycles
    grid         fail: 12,264 supply pins of cells added by the    58 s
                 repairs on no supply net (the final step's
                 global_connect ties them; not a finding)
    sdc, constrained, exceptions
                 error: no routed net to extract (not a finding
                 before routing)

The crossings check covers the new ``g_wr_peer_clear`` and
``g_rd_peer_clear`` entries of the reset crossing on this netlist; it
has still to pass on the final netlist in the whole run.

6. Route stage and antenna round 1
==================================

On 2026-12-27 at 00:04, ``make signoff`` in the same clone (pulled to
fb7cb13, documents only) kept every stage up to
``5_4_1_eco_repair.odb`` by its key and ran the route stage again from
its start. It wrote ``5_4_2_eco_route.odb`` at 02:36: 17 passes to 0
violations (``detailed_route`` 9,161 s on 12 threads), 9,171,766 um of
wire and 1,087,818 vias, the same totals as the second attempt's reroute,
pass for pass (136,938, 98,570, 92,823, 20,732, 7,188, 3,831, 2,592,
1,836, 1,385, 1,167, 492, 146, 70, 11, 8, 8, 0). ``eco_route_0.txt``:
282 nets over the antenna ratio.

Antenna round 1 started at 02:36 (``5_4_eco_route_1.log``): 282 nets,
367 antenna violations on the global route's view, 563 diodes, and a
detailed route that went from 10,388 violations after its first pass to
2,948, 2,602, 1,362, 1,052, 784, 691, 572, 524 and 458 after its tenth
(03:40), and to 0 after its twenty-second; the stage wrote
``5_4_3_eco_antenna_1.odb`` at 04:13 (``detailed_route`` 5,664 s) and left
18 nets over the ratio. Round 2 (18 nets, 51 diodes) routed to 0 in 11
passes (1,600 s) and left 1 net, at 04:42. Round 3 gave that net,
``net45922`` at ``_181897_/A2`` (ratio 5,373.7 against 2,947.8 on met3),
its diodes and routed to 0 in 4 passes (369 s), and left 2 nets over the
ratio (``eco_drt_antennas_3.log``): ``net45922`` still (5,214.0 against
4,860.4) and ``net38122`` at ``u_ctx_state.u_sram/addr0[0]`` on met4
(10,996.9 against 7,477.3), which the reroute of round 3 made. No round
follows round 3, so these 2 nets go to sign-off's antenna check.

7. Timing of the route stage's database
=======================================

While round 1 ran, ``signoff run --only
parasitics,corners,slack,clocks,electrical -D stage=5_4_2_eco_route -j 2``
judged the route stage's database with its own ``--out`` folder (30 min).
It is no sign-off (SIGNOFF PARTIAL), and the antenna rounds still add
diodes and reroute the nets they touch, but it is the first extraction of
the repaired and rerouted design:

.. code-block:: text

    check        result on 5_4_2_eco_route.odb
    parasitics   pass, 3 of 3
    corners      pass, 12 of 12
    clocks       pass, 22 of 22 (clock skew 0.715 ns, port skew 0.589 ns
                 by the check's own measure)
    slack        setup func at ss -3.353 ns, 195 of 26,556 endpoints,
                 -442.1 ns in all; setup at tt +2.916, ff +3.918; shift
                 mode at ss +0.201; hold +0.009 ns (ff) and met everywhere
    electrical   slew over the limit on 298 pins at ss, 102 at tt, 95 at
                 ff; capacitance on 5, 4 and 2 pins

The routed repair had estimated +0.047 ns at ss for the same netlist
(section 4). OpenSTA on the check's own database and SPEF (slow corner,
one path for each failing endpoint) puts the misses in four groups:

.. code-block:: text

    endpoints  worst      through
    164        -3.353 ns  load_slew47625 (clkbuf_1 added by the repair's
                          repair_design): u_slot_table.record_valid[1] to 15
                          loads over 663 um, 236.5 fF, slew 4.3 ns
    19         -2.353 ns  split47633 and the wire buffers behind
                          u_verify.stage_2_bypass: the u_verify queue registers
    8          -0.536 ns  wire47017 and place44087: u_counter_port read data
    4          -0.136 ns  u_slot_table.c_column, no single net

The capacitance misses are ``load_slew47625/X`` and ``wire47619/X``, the
second a ``clkbuf_1`` that the repair put on bank 3's ``dout1`` loop
(208.4 fF).

8. The routed repair's estimate for the nets it makes
=====================================================

``5_4_eco.log`` of R23 holds ``[WARNING EST-0027] no estimated
parasitics. Using wire load models.`` three times. The repair reads the
extracted SPEF of each corner, which covers the nets that exist before it;
a net that ``repair_design`` or ``repair_timing`` makes or changes has no
entry there, and the resizer then times it with the Liberty wire load,
about 0.3 fF for two pins. It therefore sized ``load_slew47625`` for bare
pins and reported +0.047 ns. The same cause fits the earlier gaps between
the repair's estimate and sign-off (R21: -0.511 against -4.239 ns; R20:
-0.092 against -3.913 ns).

A check of the diagnosis, not a stage: the repaired database
(``5_4_1_eco_repair.odb``, global route and no wires) read with
``estimate_parasitics -global_routing`` (OpenROAD, 2 threads, slow and
fast corners) gives -2.569 ns at ss and -308.6 ns in all, with the worst
path through ``load_slew47625`` (205 fF, slew 3.75 ns), against sign-off's
-3.353 and -442.1 ns after the reroute. The global route's estimate sees
the miss that the repair's wire load hid.

Trial R23e ran the repair stage with that estimate, on a copy of R23's
``5_3_fillcell.odb`` in a folder of its own (3 threads, 52 min; not a
stage of R23). After the chain edits and before the first
``insert_buffer`` it runs ``estimate_parasitics -global_routing`` and
then reads the extracted SPEF of each corner again, so that nets that
keep their route keep their extraction and every net that the repair
makes or changes is estimated on the updated global route; one detailed
placement with every cell locked comes first, as the placer needs its
grid once ``insert_buffer`` legalises (R15b). A first try with the
estimate before the chain edits stopped on ``EST-0104 inconsistent
parasitics state`` at the first ``insert_buffer``. The 91 nets that the
chain edits changed get ``EST-0026`` (no route to the new pin) from that
estimate, and their SPEF entries (the nets keep their names) are read back
over it.

.. code-block:: text

    eco.txt                             R23 (wire load)       R23e (global route)
    after repair_design, ss             -1.311 ns             -1.271 ns, TNS -70.2
    slew, capacitance violations left   245, 15               20, 0
    after setup and hold repair, ss     +0.047 ns, TNS 0      +0.047 ns, TNS 0
    hold at ff                          +0.051 ns             +0.050 ns
    cells new, resized or moved         1,634                 1,623
    diodes on the global route          31                    37

    whole database, estimate_parasitics -global_routing on every net
    setup at ss                         -2.569 ns, TNS -308.6 -0.318 ns, TNS -2.5
    slew and capacitance report lines   157                   64

With every net on the same global-route estimate, R23e's repaired
database reads 2.25 ns better at ss than R23's, and it no longer holds
the bare-pin buffers. Whether the gain holds through the reroute is not
known: R23e was not routed. Commit ee97d85 puts the change into
``flow/scripts/eco.tcl``; R23's clone stays on the commit before it, so
that its stages keep their keys.

9. Scratch runs of the last stages
==================================

A scratch run tried ``eco_route.tcl`` rounds 1 to 3 and ``eco_fill.tcl``
on a copy of R23's ``5_2_route.odb`` (the first detailed route, before the
routed repair) in a folder of its own, on 3 threads, on 2026-12-26. It was
a test of the scripts, not a stage of R23, and its databases are not used.
Round 1 found 275 nets over the ratio, added its diodes, routed them to 0
violations in 1 h 14 min and left 19 nets over the ratio; round 2 (93
diodes) routed to 0 violations in 37 min and left 5. Round 3 was stopped
with that session. On 2026-12-27 the same folder took the last stages,
again on 3 threads:
``eco_fill.tcl`` on the round-2 database (copied as the round-3 input)
in 3 min (542,917 filler cells, 5 nets over the ratio), the final steps in
9 min 28 s and the GDS in 54 s. ``signoff run --only
grid,routing,antenna,drc,lvs -j 2`` on a clone whose build folder points at
that scratch result gave grid 7 of 7, routing 6 of 6 (0 opens of 122,095
nets, 0 violations), drc 3 of 3 (236 rules), lvs 12 of 12 (738,109
instances, 122,237 nets, 368 ports) and antenna fail on the 5 nets left
after two rounds, among them ``u_ctx_state.u_sram/addr0[5]`` and ``csb0``
on met4 (ratio 9,309.6 against 8,694.4 and 25,218.9 against 17,058.0). It
is no result of R23; it shows that the filler, final and GDS steps run as
written and that their output passes those checks apart from the
antennas.

10. Own checks and clock report on the final database
=====================================================

After the GDS, the project's own checks ran in R23's clone on
``6_final`` (``make CHECK PNR_STAGE=6_final FLOW_STAGE=3_place
SCAN_NETLIST=.../6_final.v``, one after another, beside the partial
sign-off run below):

.. code-block:: text

    check             result                                              time
    four-state        pass                                                10 s
    four-state-bad    pass (the damaged case fails as it must)            10 s
    floorplan-check   pass                                                8 s
    routed-check      fail: utilization 48.52% outside 46.0 +- 1.0 over a  30 s
                      core of 3,191.48 x 2,127.04 um; 142,913 passed, 1
                      failed; chains of 1,550 and 1,551 core_clk flops,
                      523 can_clk, 113 hclk
    scan-shift        pass                                                128 s
    scan-shift-bad    pass                                                109 s
    idle-ratio        pass                                                1,132 s
    idle-ratio-bad    pass                                                161 s
    clock-report      fail: 20 passed, 4 failed (below)                   169 s

``make clock-report`` read the final database with the SPEF of the slow
and fast corners that the partial sign-off run below extracted
(``SIGNOFF_PARASITICS`` pointed at its folder): ``core_clk`` early 3.214
ns (met, against 3.2), late 3.893 ns in the context region and 3.878 ns
in egress against 3.8, skew 0.679 ns at ss against 0.6 (0.334 ns at ff,
met); ``can_clk`` 1.941 ns and ``hclk`` 0.960 ns late at ss (met); 11,923
of 12,415 ``core_clk`` flops behind a regional gate, 96.0% (met). R21:
3.224 to 3.865 ns, skew 0.641 ns. ``clock-report-case`` did not run.

The partial sign-off run on the final database (``signoff run --only
parasitics,corners,slack,clocks,electrical,antenna -j 4``, its own
``--out`` folder, started at 05:04) is no sign-off either; at 05:43 it had
given:

.. code-block:: text

    check        result on 6_final.odb                                   time
    parasitics   pass, 3 of 3                                            1,989 s
    corners      pass, 12 of 12                                          1,992 s
    slack        setup func at ss -3.351 ns, 199 of 26,556 endpoints,    1,991 s
                 -442.3 ns in all (the same worst path as on the route
                 stage's database); hold +0.008 ns at ff in the reports
    electrical   slew over the limit on 330 pins at ss (worst _143431_/B1 1,985 s
                 4.311 ns), 101 at tt, 95 at ff; capacitance on 5, 4 and
                 2 pins (worst load_slew47625/X 236.7 fF)
    clocks       not ended when the session closed
    antenna      fail: 2 nets, net38122 on met4 at u_ctx_state.u_sram/    2,344 s
                 addr0[0] (10,996.93 against 7,477.28) and net45922 on
                 met3 at _181897_/A2 (5,214.04 against 4,860.44), as
                 eco_fill.tcl's check_antennas had found

The three antenna rounds, the filler cells and the final steps changed
setup at ss by +0.002 ns and the misses by 4 endpoints against the route
stage's database (section 7).

11. Not run yet
===============

Not run on R23: the whole sign-off run (``signoff run --record``),
``clock-report-case`` and the views. R23's build folder holds every stage up to
``6_final.gds`` with its key, so ``make signoff`` in the same clone goes
straight to the sign-off run; on this machine kind that run takes about
2 h 30 min to 3 h. The clone stays on fb7cb13: pulled to ee97d85 or
later, the changed ``eco.tcl`` would run the routed repair and every stage
after it again.

Expected from sections 7 and 10, not yet seen in a whole run: slack,
electrical and antenna fail as the partial run on the final database
shows, and the goals check fails on the die area as in R21.

The layout picture of R23's final database is ``r23_routed.png``
(``make pnr-image`` in R23's clone, 05:01).
