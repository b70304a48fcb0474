=====================================================================
R25: layout of the RTL of main with the second pass on placement
estimates (unfinished)
=====================================================================

Run R25 is ``make flow-place FLOW_CORES=7``, then ``make pnr-input`` and
``make pnr-gds``, in a checkout of ``main`` at 238b3d2 with an empty build
folder in ``/var/cache``, started on 2026-12-28 at 08:55 on a machine of
15 cores at 2.45 GHz. Its RTL is that of 233618a, as in R23 and R24.
238b3d2 changes only the second pass of the routed repair: ``eco.tcl``
run with ``ZGW_ECO_ESTIMATE=placement`` times the nets that it makes or
changes on placement estimates with the wire values of ``wire_rc.tcl``,
because the estimate from the global route read back from the routed
guides stopped R24's second pass on RSZ-0074. The first pass is unchanged.

1. Stages
=========

Times from the file dates of the stage results.

.. code-block:: text

    stage                       ended   time          result
    synthesis to 3_place.odb    10:04   1 h 09 min    global placement 49 min 41 s (R24: 26 min)
    clock tree                  10:40   36 min        1,238 delay cells after the balance (R24: 1,238)
    global route                11:16   36 min
    detailed route, fill        12:40   1 h 24 min
    routed repair (first pass)  13:07   27 min        eco.txt equal to R24's in every figure below
    route of the repair         2026-12-28, 15:39 to 18:20 (2 h 41 min), session 2 (below)

The first pass's ``eco.txt`` gives R24's figures: setup at ss -1.949 ns
(TNS -223.636 ns) on the routed database, 711 slew and 25 capacitance
violations; 86 detour chains; 306 clock delay cells added by the balance;
+0.047 ns at ss after the setup repair; 1,623 cells new, resized or moved;
3,420 nets left without wires for the route.

The route of the repair was stopped with the first session and run again
from the kept ``5_4_1_eco_repair.odb`` in the next one (``make
pnr-gds``, 12 threads), after 9640f2a (section 4), which changes only
the second pass. It ended with 0 violations after 26 passes (2 h 39 min 48 s of
detailed routing), and 75 nets
over the antenna ratio (``eco_route_0.txt``), as R24's. Passes 11 to 19
took about 10 minutes each, on the shorts in the south cluster that R24
also met (``r24_relayout.rst`` 5).

The second pass (``build/pnr/eco2``, flow of 9640f2a) then ran:

.. code-block:: text

    step                        ended   time          result
    eco_pass.tcl                18:21   1 min         54 cells and nets of pass 1 renamed; 121,936 nets keep wires
    eco_extract.tcl             18:23   2 min         three corners
    eco_clock_pairs.tcl         18:25   2 min         235 groups over 3.62 ns; 2 pairs out (section 4)
    eco.tcl (placement est.)    18:45   20 min        section 6
    route of the repair         running from 18:45

2. Clock groups on the tree step
================================

``r25_probes/group_latency.tcl`` on ``4_cts.odb`` (placement estimates,
nominal latency at ss, 1,155 group roots):

.. code-block:: text

    region      groups   mean    earliest  latest
    always_on   48       3.497   3.424     3.556
    host        18       3.506   3.450     3.549
    verify      162      3.493   3.428     3.565
    ingress     121      3.500   3.441     3.557
    context     527      3.494   3.404     3.604
    egress      279      3.502   3.448     3.708

Four egress groups lie over the ceiling of 3.62 ns already on placement
estimates (``clk_egress_root_124`` 3.708 ns, 127, 169, 118), all at the
east edge (x 2,425 to 3,186 um) below 18 to 20 stem cells and no delay
cell. The latest context groups (``clk_context_root_388``, 407, 399,
3.596 to 3.604 ns) stand at the south edge at x 1,659 to 2,018 um, below
three or four delay cells, inside the area where R24's route of the
repair spent its last passes (x 1,600 to 2,300 um, y 300 to 600 um).
Whether the context groups that R24's reroute made late (up to 3.739 ns)
are these padded groups has not been measured: ``clock_wires.tcl``,
which lists the wire length of every core_clk net for a comparison of
the databases before and after the route, has not been run.

3. Clock groups on the routed database
======================================

``r25_probes/group_latency.tcl`` on ``5_3_fillcell.odb`` (the detailed
route before any repair) with the first pass's slow-corner extraction
(``5_4_eco_before_slow.spef``), nominal latency at ss:

.. code-block:: text

    region      groups   mean    earliest  latest   over 3.62 ns
    always_on   48       3.436   3.347     3.559    0
    host        18       3.677   3.609     3.779    18
    verify      162      3.475   3.388     3.572    0
    ingress     121      3.583   3.518     3.673    21
    context     527      3.600   3.445     3.739    192
    egress      279      3.530   3.472     3.718    10

So the routed wires, before any reroute of the repair, already make the
context and host groups late: they read 0.10 to 0.17 ns later on the
extraction than on the tree step's placement estimates (section 2), and
always_on 0.06 ns earlier. Of the 241 late groups, 235 have delay cells
on their path, which the first pass's relief (``cts_stem_balance.tcl``)
can take out (it removed 29). The other six are egress groups (118, 119,
124, 127, 168, 169: 3.635 to 3.718 ns) below 18 to 20 stem cells and no
delay cell, which neither the relief nor the balance can move; after the
first pass's balance its log still gives them 3.635 to 3.716 ns.

``r25_probes/group_path.tcl`` lists such a path stage by stage. On
``clk_egress_root_124`` the last two inverters before the root,
``clk_egress_root_124_repeat_1`` and ``_repeat_2``, drive 23 um of wire
each and take 0.193 and 0.100 ns; on ``clk_egress_root_169`` the
repeaters ``clk_egress_branch_79_repeat_1``, ``_81_repeat_1`` and
``_84_repeat_1`` drive 3, 7 and 14 um. Two inverters in series give the
clock its own sense, so such a pair can be taken out.

``r25_probes/clock_wires.tcl`` first stopped on ``dbWire getLength``,
which returns a pointer in this Tcl binding; it now takes the lengths
from ``report_wire_length`` in slices of 900 nets (the log keeps 1,000
messages of one ID). Its list for ``5_3_fillcell.odb`` (4,015 core_clk
nets) has been made; the one for the first pass's route, to compare with
it, has not.

4. Inverter pairs in the second pass (9640f2a)
==============================================

``flow/scripts/eco_clock_pairs.tcl`` runs in the second pass between
the extraction and ``eco.tcl``. For each group over 3.62 ns on the
extraction that has no delay cell above it, it takes out one pair of
stem inverters in series on its path, where the first drives the second
alone, the joined net spans at most 450 um and no group below falls
more than 0.25 ns under the target of 3.49 ns (the balance then pads
those). The joined nets lose their wires and get guides from an
incremental global route. A trial on ``5_3_fillcell.odb`` and its
extraction, in a scratch work folder, took three pairs (it counts 243
late groups where the probe counts 241: it reads the flow SDC, as
``eco.tcl`` does, and the probe the func mode's):

.. code-block:: text

    late groups            243, of which 237 below delay cells (left to the relief)
    clk_egress_root_124    root_124_repeat_1 and _2 out           0.173 ns, 1 group below
    clk_egress_root_169    branch_84_repeat_1 and branch_84 out   0.197 ns, 2 groups below
    clk_egress_root_127    branch_63_repeat_1 and branch_63 out   0.212 ns, 3 groups below

The savings are each pair's delay on the extraction; the joined nets'
new wire is not in it, so the balance in ``eco.tcl`` measures again. The
trial's database was not routed.

In the flow's second pass, on the first pass's route (section 1), it
found 235 groups over the ceiling, 232 of them below delay cells, and
took two pairs: ``clk_egress_root_124_repeat_1`` and ``_2`` (0.173 ns)
and ``clk_egress_branch_84_repeat_1`` with ``clk_egress_branch_84``
(0.197 ns). Their effect after the route has not been measured.

5. The first pass's route: clock
================================

The project's clock report (``flow/scripts/clock_report.tcl``) on the
first pass's routed database with the second pass's extraction of the
same wires (slow and fast) gives R24's figures to the picosecond:
core_clk late 3.926 ns (context) and 3.873 ns (egress), early 3.224 ns,
skew 0.702 ns at ss; nominal 3.393 to 3.739 ns. The second pass's
``eco.txt`` reads the same database at -0.484 ns and -20.460 ns at ss,
74 slew and 1 capacitance violation, which are the figures of sign-off's
timing checks on R24's; ``r25_probes/routed_timing.tcl`` (func mode, the
same extraction) also counts sign-off's 158 setup endpoints and no hold
miss. So the repair's extraction agrees with sign-off's.

The balance of the first pass left the groups at 3.384 to 3.718 ns by
its own summary (``5_4_eco.log``). Against that, the route moved the
group means (``group_latency.tcl`` on ``5_4_2_eco_route.odb``):

.. code-block:: text

    region      groups   mean move   least    most
    always_on   48       -0.001      -0.008   +0.050
    host        18       +0.003      -0.007   +0.020
    verify      162      -0.010      -0.018   +0.009
    ingress     121      +0.027      -0.005   +0.084
    context     527      +0.113      +0.074   +0.236
    egress      279      -0.030      -0.041   +0.012

and 235 groups are again over 3.62 ns (33 over 3.681 ns, the nominal
figure of R21's 3.865 ns late). Every context group moved by at least
0.074 ns, so part of the move lies on the context trunk that all of them
share. ``clock_wires.tcl`` on both databases (3,986 core_clk nets in
both): 608 changed length by more than 1 um, 289 of them context stem
nets (+1,013 um in all) and 197 delay-cell nets (+872 um). The largest
is ``clk_context_branch_1_net``, the trunk net of fanout 8 below the
context base, 395 to 475 um: the relief took out the delay cell
``clk_stem_pad_5`` on it, which joined the net, and the route laid the
joined net 80 um longer in the congested south area. On
``clk_context_root_407`` the stage from ``clk_context_branch_1`` to
``clk_context_branch_129`` takes 0.260 ns after the route
(``group_path.tcl``), where the balance removed a delay cell of about
0.33 ns; on ``clk_context_root_379`` (3.737 ns) the two delay cells that
the balance added, ``clk_stem_pad_1502`` and ``_1408``, add 0.43 ns
against 0.17 ns for the stages they stand in.

Whether the balance misjudges its own cells was measured apart
(``r25_probes/balance_bias.tcl`` on the second pass's database and
extraction, in a scratch folder): after the balance, a fresh placement
estimate for the nets it made, with the extraction over the rest, moves
the group means by +0.005 ns on average (0 to +0.171 ns, context only).
So the balance's view is not the cause; the move comes from the route
of the nets it changes, which run longer than their estimate and their
stale extraction.

6. The second pass's repair
===========================

``build/pnr/eco2/reports/.../eco.txt``:

.. code-block:: text

    routed database (extraction)      ss -0.484 ns, TNS -20.460 ns, 74 slew, 1 capacitance
    detour chains                     20, all longer than 150 um, laid on a straight line (5 buffers)
    chain heads, SRAM outputs         11 delay cells, 1 buffer
    clock balance                     109 delay cells out (relief), 283 in, 281 roots trimmed;
                                      groups 3.380 to 3.618 ns by its summary
    after repair_design               41 slew, 0 capacitance
    after setup repair                ss +0.073 ns, TNS 0
    after hold repair                 hold ss 0.386, typ 0.116, fast 0.050 ns
    cells new, resized or moved       732
    nets without wires for the route  2,114 (pass 1: 3,420)

Its route started at 18:45 and kept the first route's pace (580
violations after pass 11, at 1 h 13 min; the first route: 486 at
1 h 19 min). The violation report after pass 5 puts 2,231 shorts and
538 spacing violations, 1,718 of them on met1 and 945 on met2, in the
same south cluster as the first route and R24's: 2,246 of 2,771 lie in
x 1,700 to 2,300 um, y 300 to 600 um. The cells there fill 0.25 to 0.41
of each 100 um bin (cell area over bin area, on the second pass's
repaired database), no more than elsewhere (up to 0.42), so the shorts
there come from wire demand rather than from cell density; what drives
that demand has not been analysed. Given section 5, the clock is
expected to move again on the context region once this route ends; that
has not been measured.

7. Not run yet
==============

The end of the second pass's route (403 violations after pass 12 at
20:18, 1 h 33 min in), the antenna rounds, the filler cells, the final
steps, the GDS, the whole sign-off run, the project's own checks,
``clock-report-case`` and the hand-off views; and the measurement of the
second pass's route: its extraction (``eco_extract.tcl``), then
``routed_timing.tcl``, the clock report and ``group_latency.tcl`` on it,
as in section 5. The build folder holds every stage up to the second
pass's ``5_4_1_eco_repair.odb``; ``make pnr-gds`` goes on from there
while it is kept.
