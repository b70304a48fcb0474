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
    route of the repair         running at 14:45, pass 14 (252 violations after pass 13)

The first pass's ``eco.txt`` gives R24's figures: setup at ss -1.949 ns
(TNS -223.636 ns) on the routed database, 711 slew and 25 capacitance
violations; 86 detour chains; 306 clock delay cells added by the balance;
+0.047 ns at ss after the setup repair; 1,623 cells new, resized or moved;
3,420 nets left without wires for the route. Its route has shown the
same violation counts as R24's so far (486, 276 and 252 after passes 11
to 13), so it is expected to end as R24's did, with -0.484 ns on 158
endpoints by sign-off's timing checks.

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

3. Not run yet
==============

The end of the first pass's route, the second pass (the change of
238b3d2 has not run), the antenna rounds, the filler cells, the final
steps, the GDS, the whole sign-off run, the project's own checks,
``clock-report-case`` and the hand-off views. The build folder holds
every stage up to ``5_4_1_eco_repair.odb``; ``make pnr-gds`` goes on
from there while it is kept.
