=====================================================
R20: the routed-database repair completes
=====================================================

Run R20 took R19's databases through the detailed route (``make signoff``
on a clean clone of commit e49cf50, ``runs/r19_release.rst`` 7) and ran
the routed-database repair of commit 6a49d7e on them, then the final
steps, the GDS, the whole sign-off run, the project's own checks and the
hand-off views. It is the first full pass with the slot-table pipeline,
the stem clock trees, the capture registers beside their SRAM and the
antenna rounds. The RTL is that of R17 (029d1ff). It is not a clean-clone
run: the stages up to ``5_3_fillcell.odb`` come from R19's clean clone,
whose inputs to those stages are unchanged on the commit that R20 ran
(only ``eco.tcl`` changed), and ``make pnr-gds`` in that clone redid the
routed repair and everything after it.

1. Why R19's repair failed
==========================

R19's record put the 47 shorts down to the capture registers crowding the
band under SRAM banks 0 and 1. Reading R19's databases showed a different
cause. The repair's antenna step (``repair_antennas -iterations 5``, on
the global route after every signal wire was removed) legalises its
diodes with a detailed placement of every cell that is not fixed. The
cells of the database before the step (``5_3_fillcell.odb``) and after it
(``5_4_eco_unrouted.odb``) compare as follows.

.. code-block:: text

    cells in 5_4_eco_unrouted.odb against 5_3_fillcell.odb     count
    logic cells of the same master at another place              499 (median 3.2 um, up to 16.5 um)
    diodes of the earlier repair at another place              2,796
    new diodes                                                 1,199
    in x 1,700 to 2,250 um, y 480 to 545 um (under bank 1):
      new diodes                                                 223
      earlier diodes moved                                       655

The moved cells kept the global route of their old places, and each of
the five iterations found about as many violations as the last (63, 46,
48, 44, 37, then 12 nets left), because every legalisation moved the
pins again. The detailed router then had guides that no longer reached
the pins: it went from 2,095 violations after pass 5 to 47 after pass
64, while the first detailed route of the same placement (``5_2_route``)
went from 1,225 to 0 in 17 passes. The violations of pass 10 lay in
x 1,800 to 2,200 um and y 500 to 600 um, where the moved cells were.

The fix (commit 6a49d7e) locks every placed cell while
``repair_antennas`` runs, in the repair on the global route and in the
rounds after the detailed route, so that only the new diodes are placed;
the report counts the earlier cells that moved.

2. The routed repair of R20
===========================

``eco.txt`` and ``5_4_eco.log`` of R20 (12 threads):

.. code-block:: text

    step                                        R19                        R20
    setup at ss, routed database                -1.838 ns, TNS -25.031     the same
    after the clock balance, repair, hold       -0.092 ns, hold ff +0.050  the same
    antenna repair on the global route          510 s, 1,199 diodes,       54 s, 383 diodes,
                                                12 nets left                0 nets left
    earlier cells moved by it                   3,295                      0
    detailed route                              64 passes, 4,335 s,        10 passes, 2,477 s,
                                                47 violations               0 violations
    nets over the antenna ratio after it        not reached                248
    antenna round 1                             not reached                455 diodes, 635 s, 0 violations, 21 nets
    antenna round 2                             not reached                58 diodes, 307 s, 0 violations, 1 net
    antenna round 3                             not reached                3 diodes, 176 s, 0 violations, 0 nets
    whole stage                                 91 min (failed)            76 min

The router's violation counts of R20's main route were 119,833, 81,333,
75,417, 10,313, 1,702, 352, 89, 73, 73 and 0. Final steps and GDS took
5 minutes more (``6_final.gds`` at 04:55).

3. Sign-off of R20
==================

``signoff run signoff/sukhona_zgw.toml --record -j 2`` ran in the clone
from 04:56 to 06:43 (1 h 47 min, 33.8 GB at its peak; the views and the
layout picture ran beside it, and the routed repair of trial R20b was
stopped by the out-of-memory handler beside it and run again later). Its
verdict: SIGNOFF FAIL, 23 checks passed; antenna and clocks failed only
because the pending file still held rows for them that nothing fails
under; slack, electrical and goals open. ``signoff/pending`` loses the
antenna and clocks rows with this record. The figures are in
``signoff.csv``.

.. code-block:: text

    item                                   R17 (whole run)            R20 (whole run)
    setup func at ss                       -1.162 ns, 49 endpoints    -3.913 ns, 301 endpoints, TNS -32.86
    setup at tt, ff; shift at ss           met                        +0.586, +2.514; +0.122 ns
    hold, both modes, every corner         +0.052 ns                  +0.045 ns (ff)
    antenna                                252 nets                   0 nets (pass)
    clock slew at tt                       1,158.4 ps, 36 pins over   147.25 ps, none over (pass)
    port-register skew, core_clk at ss     0.900 ns                   0.115 ns (pass)
    slew over 1 ns at ss, tt, ff           440, 33, 24 pins           326, 131, 97 pins
    capacitance over the limit at ss       20 pins                    5 pins (worst 210.4 fF, wire45850/X)
    die area                               6,915,182 um2              6,915,182 um2 (goal 6,841,000)
    placed cells, cell area                not recorded here          132,486, 1,100,166 um2
    utilisation (sign-off)                 not recorded here          48.39%
    wire length, vias                      not recorded here          8,905,310 um, 1,063,927
    router violations, DRC, LVS            0, clean, 12 of 12         0, clean (3 of 3), 12 of 12
    static IR drop, power                  0.073%, 207.18 mW          0.072% (1.304 mV), 232.94 mW

The worst setup path runs from bank 3's ``dout1[18]`` through the
SRAM-output buffer ``eco_sram_1045841`` and 14 wire buffers to
``rdata1[18]``. Two of them are ``clkbuf_1`` cells, ``wire45859`` and
``wire45854``, with 2.10 and 1.73 ns of delay on 150.6 and 123.4 fF. The
routed repair sized them on the wires of the first detailed route; its
reroute then laid the net again, and sign-off reads the new wires. The
misses by group, from sign-off's endpoint table of func at ss:

.. code-block:: text

    group                        endpoints   worst
    g_bank[3] rdata1             4           -3.913 ns
    u_verify                     13          -0.974 ns
    g_eth[0]                     111         -0.242 ns
    u_slot_table                 59          -0.202 ns
    g_eth[1]                     53          -0.201 ns
    u_can_out_fifo               61          -0.130 ns

The routed repair's own estimate was -0.092 ns on one endpoint. Besides
the reroute, its extraction differed from sign-off's: it used the
platform's rules for every corner, where sign-off extracts each corner
with the kit's rules for it and the technology LEF's cut resistances.
On R20's final database, sign-off's slow SPEF holds 1,766.3 pF of wire
capacitance against 1,671.8 pF in the flow's own ``6_final.spef`` (5.65%
more). Section 5 gives the fix.

The project's own checks on R20's final database (``make signoff``'s
list, run with ``PNR_STAGE=6_final FLOW_STAGE=3_place``):

.. code-block:: text

    check                 result
    four-state            PASS at 15,962.5 ns (and its bad case)
    floorplan-check       21,098 passed, 0 failed
    routed-check          142,315 passed, 1 failed: utilization 48.39% outside 46 +- 1
    clock-report          16 passed, 8 failed (section 4)
    clock-report-case     passes: 50 delay cells removed from R20's host branch (4_cts),
                          the report fails as it must (early 2.450 ns)
    scan-shift            PASS, 13,014 flops on 10 chains
    scan-shift-bad        could not build its tie-sce case ("no clock gate with flops
                          behind it"): the stem trees put inverters between each gate and
                          its flops; after commit b2b5367 it ties u_gate_host's test
                          enable (415 flops), and both faults are rejected
    idle-ratio            PASS, idle 8.789 mW against 145.451 mW at full load, 6.04%
                          (and its bad case)

The hand-off views were built from R20's final database and read back
(``make views views-check views-check-cases``): the LEF with 368 of 368
ports as pins, both SDC files with every net annotated and no
unconstrained endpoint, the ss and ff timing models within 2.1 and 1.3 ps
of OpenSTA on the netlist and SPEF over 505 arcs, and the GDS with the
SRAM layouts and fill; every damaged copy was rejected. The views are not
committed.


4. Clock report of R20
======================

``make clock-report PNR_STAGE=6_final`` with sign-off's SPEF of each
corner (excerpt; nominal is the midpoint of early and late latency with
5% derates):

.. code-block:: text

    core_clk at corner slow (ns)
    region      sinks  nom min  nom max nom mean   spread early min  late max     skew
    ingress      1050    3.486    3.657    3.567    0.170     3.312     3.839    0.527
    context      5805    3.483    3.935    3.583    0.452     3.309     4.131    0.823
    verify       1769    3.464    3.652    3.559    0.189     3.291     3.835    0.544
    egress       2862    3.462    3.999    3.563    0.537     3.289     4.199    0.910
    host          418    3.758    3.922    3.805    0.164     3.570     4.118    0.548
    always_on     494    3.467    3.627    3.532    0.160     3.293     3.808    0.515
    all         12398    3.462    3.999    3.579    0.537     3.289     4.199    0.910

    core_clk at corner fast: 1.294 to 1.500 ns nominal, skew 0.346 ns
    can_clk late 1.910 ns at slow, hclk late 1.235 ns at slow
    core_clk flops behind a regional gate: 11,888 of 12,380, 96.0%
    clock report: 16 passed, 8 failed

Every region meets the early bound (3.289 ns at least, against 3.2), and
every region misses the late bound of 3.8 ns, the host region by its
whole spread. R17 read 2.938 to 4.568 ns and skew 1.630 ns at ss. The
balance in the routed repair read the groups at 3.382 to 3.914 ns
nominal on its own extraction; sign-off's slow SPEF puts the mean 0.09 ns
later (3.579 ns).


5. Trials R20a to R20c
======================

R20a: relief in the stem balance. The late groups of the routed repair's
balance (host 3.663 to 3.844 ns, egress up to 3.914 ns, context up to
3.904 ns, nominal at ss) hold 0.7 to 1.5 ns of the tree step's delay
cells on their paths (``clk_stem_pad_*``; for example, 0.88 ns on the
path to ``clk_host_root_2`` and 1.45 ns on that to ``clk_egress_root_9``,
read from R20's first route with the repair's extraction), which padding
on placement estimates put there and nothing took out. The balance on
extracted latencies (``cts_stem_balance.tcl`` with ``stem_extracted``)
now first removes a delay cell where every group below it is later than
the target by at least the cell's delay less 0.10 ns, or, where a group
below is over the 3.62 ns ceiling, less 0.30 ns; the padding rounds then
pad the groups that this leaves early. A delay cell between a delay cell
and a stem cell stays, so that no delay cell drives a stem cell. R20a
ran the balance on R20's ``5_3_fillcell.odb`` with the repair's SPEF of
it, in a session of its own on 2 threads. The table gives the earliest
and latest sink over each region's groups, from the balance's summary:

.. code-block:: text

    sinks' latency, nominal at ss (ns)    R20's repair         R20a, relief       R20a, relief
                                          (no relief)          (first rule)       (both rules)
    host (28 groups)                      3.663 to 3.844       3.442 to 3.704     3.461 to 3.595
    egress (284)                          3.387 to 3.914       3.387 to 3.716     3.387 to 3.522
    context (529)                         3.425 to 3.904       3.425 to 3.609     3.425 to 3.609
    verify, ingress, always-on (313)      3.382 to 3.615       3.382 to 3.604     3.382 to 3.604
    groups over 3.62 ns                   48                   10                 0
    delay cells removed                   0                    33                 28

These are on the first route's wires; the removed cells' nets lack the
few microns to the new pins until the reroute. Commit 7a79943 added the
relief; commit fb3b481 fixed its first run in the repair (trial R20b),
which stopped on 23 overlaps because new delay cells took the names of
removed ones and the repair kept such cells in place as unchanged.

R20c: the repair's extraction. Commit 5e63aae makes the routed repair
extract each corner with the kit's rules for it (max, nom and min
calibre rules under ``libs.tech/openlane``) and the cut resistances of
the technology LEF, as sign-off's parasitics step does, and read each
SPEF for its corner; the database's own cut resistances are restored
after. R20c ran that block of ``eco.tcl`` on R20's ``6_final.odb``: the
three SPEF files it wrote equal sign-off's ``ss_100C_1v60.spef``,
``tt_025C_1v80.spef`` and ``ff_n40C_1v95.spef`` line for line apart from
the date, and the total wire capacitance of each (1,766.3, 1,619.3 and
1,439.3 pF) equals sign-off's figures.

R20b: the routed repair of commit 5e63aae (relief and per-corner
extraction) on R20's ``5_3_fillcell.odb``, in a clone with its own build
folder, on 12 threads (its first attempt on 8 threads was stopped beside
R20's sign-off by the out-of-memory handler, and one on commit 7a79943
by the overlaps named above). Its report (``eco.txt``), at ss unless
named:

.. code-block:: text

    point                               R20 (platform rules)       R20b (sign-off's rules)
    routed database                     -1.838 ns, TNS -25.031     -2.057 ns, TNS -121.223
    after the clock balance             -1.838, 30 cells added     -2.347, 60 removed, 126 added
    after repair_design                 -1.838, TNS -18.497        -2.299, TNS -51.734
    after setup repair                  -0.092, TNS -0.092         -0.511, TNS -1.537
    after hold repair (ff)              +0.050 ns                  +0.051 ns
    cells changed, nets touched         637, 1,211                 811, 1,566

On sign-off's slow-corner parasitics the routed database starts 0.22 ns
worse, with five times the negative slack, and the setup repair stops at
-0.511 ns. The balance removed 60 delay cells (55 and 5 in two rounds)
where R20a, on the platform's parasitics, removed 28.

Its detailed route ended clean after 13 passes (1,984 s), and its
antenna rounds took 245 nets over the ratio to 13, 6 and 0 with clean
routes (477, 284 and 164 s); the stage took 67 minutes from 06:50, and
the GDS was written at 08:01. R20b ran no sign-off. ``make views`` on its
final database wrote the SPEF of each corner as sign-off extracts (R20c),
and the project's clock report read it:

.. code-block:: text

    core_clk at corner slow (ns), R20b
    region      sinks  nom min  nom max nom mean   spread early min  late max     skew
    ingress      1050    3.415    3.593    3.504    0.178     3.245     3.773    0.528
    context      5805    3.435    3.666    3.533    0.232     3.263     3.850    0.587
    verify       1769    3.435    3.601    3.506    0.167     3.263     3.781    0.519
    egress       2862    3.439    3.681    3.532    0.242     3.267     3.865    0.598
    host          418    3.429    3.603    3.553    0.174     3.257     3.783    0.526
    always_on     494    3.394    3.555    3.463    0.161     3.224     3.732    0.508
    all         12398    3.394    3.681    3.524    0.287     3.224     3.865    0.641

    core_clk at corner fast: 1.273 to 1.424 ns nominal, skew 0.286 ns
    can_clk late 1.909 ns, hclk late 1.238 ns at slow; gating share 96.0%
    clock report: 20 passed, 4 failed (R20: 16 passed, 8 failed)

Four regions now meet the late bound; context (3.850 ns) and egress
(3.865 ns) miss it by 65 ps at most, and skew at ss is 0.641 ns against
0.6 (R20: 4.199 ns and 0.910 ns).

OpenSTA on R20b's handed netlist, slow SPEF and func SDC
(``make views-check-sta-func`` and a report of the failing endpoints)
read setup at ss of -4.239 ns with 14 endpoints and -8.41 ns in all (R20
on the same reading: -3.913 ns and 301 endpoints in sign-off). Six are
bank 3's read data, worst ``rdata1[18]`` at -4.239 and ``rdata1[20]`` at
-1.716 ns, and eight are ``u_verify`` queue registers within -0.214 ns
(this count read seven and seven until the release run's record).
Shift mode reads +0.147 ns. The wide small misses of R20 are gone with
the repair on sign-off's parasitics. The bank-3 read data is still
routed around the SRAM after the repair's reroute, and the repair's own
estimate (-0.511 ns) again does not hold for it.



6. Not checked
==============

- R20 is not a clean-clone run: its stages up to the detailed route are
  R19's, made from a clean clone of e49cf50; only the routed repair and
  later steps ran on 6a49d7e. No ``make signoff`` from an empty build
  folder has completed on any commit since R17's flow.
- R19's placement was not checked by ``make floorplan-check`` on its own
  (the check ran on R20's placed database in the list above, through
  ``FLOW_STAGE=3_place``).
- The relief's effect on routed wires rests on R20b alone. R20b ran no
  sign-off: its figures are the repair's own report, the project's clock
  report and OpenSTA on its views (whose SPEF equals sign-off's
  extraction, R20c). Its hold, slew, capacitance, antenna, DRC and LVS
  were not checked by sign-off.
- The cause of R19's failure was read from the cell places in two
  databases and the router's reports; no trial reran R19's repair with
  only the lock changed on the same inputs, since R20 is that run.
- The bank-3 read-data loop was traced on R20b's final database by the
  places of the cells on the path, not looked at in a picture. The
  capture register ``rdata1[18]`` stands at (2,033.2, 1,547.7) um, 9 um
  above its ``dout1[18]`` pin on bank 3's top edge (y 1,539.5 um), and
  the SRAM-output buffer beside the pin. The net behind that buffer runs
  through 12 wire buffers placed by the repairs at global route: east
  to x 2,141 um, down the SRAM's right side to y 1,093 um, west along
  y 1,072 um under the SRAM to x 1,618 um, up its left side and back
  east along its top to the register's multiplexer. Those buffers keep
  the loop through the routed repair's reroute. Taking out such a chain
  in the routed repair, so that the buffer at the pin drives the
  multiplexer 10 um away, is the next fix to try; it has not been
  tried.

