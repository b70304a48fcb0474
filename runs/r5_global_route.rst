===============================
R5: global route of the R4 tree
===============================

Run R5 routed ``4_cts.odb`` of run R4 globally (``make pnr-grt``, 8 threads)
on met1 to met4, with the layer adjustments of ``flow/scripts/grt_layers.tcl``
and the conb padding ahead of the router. It was run twice. Each time pin
access took 3.5 minutes and the router then ran its 30 extra rounds against
overflow, and each time it stopped with overflow (GRT-0116). No routed
database, timing after routing or antenna figure exists for this tree, and
detailed routing was not started.

1. First attempt
================

The first attempt kept back 0.45 of met1 and 0.35 of met2, 0.10 of met3
and met4. It took 30 minutes.

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            716774        341837           47.69%             6 /  1 / 7754
    met2            758857        362359           47.75%             1 /  6 / 11594
    met3            804598        303751           37.75%             9 /  2 / 5096
    met4            522878        155105           29.66%             1 /  4 / 4588
    Total          2803107       1163052           41.49%            17 / 13 / 29032
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The usage is 41% in all, so the overflow is local. The router's congestion
report lists 19,415 GCells. The following table sorts them by where they
lie, with the nine SRAMs taken 7 um wider than their outlines.

============================== ======== ========= =====================
Place                          GCells   Overflow  Capacity of the GCell
============================== ======== ========= =====================
over ``g_bank[3]``             4,071    5,410     0
over ``u_route_table``         3,611    5,187     0
over ``g_bank[2]``             3,045    3,349     0
over ``g_bank[0]``             2,645    2,832     0
over ``u_ctx_state``           1,979    2,149     0
over the other SRAMs           237      238       0
outside the SRAMs              3,391    4,831     above 0
at the SRAM edges              436      773       above 0
============================== ======== ========= =====================

Four of every five overflowing GCells lie over an SRAM, where met1 to met4
have no capacity, and 5,260 of the entries name a clock net. The router put
wire there because the channels around the bank block and the routing
table were full, and the adjustments on met1 and met2 kept back a large
share of their tracks.

2. Second attempt
=================

The adjustments on met1 and met2 were lowered to 0.20, the platform's own
value. The overflow fell to a third, and the run took 20 minutes.

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1           1081400        389502           36.02%             4 /  1 / 2822
    met2            949786        345444           36.37%             1 /  4 / 4059
    met3            804598        227042           28.22%             7 /  2 / 1767
    met4            522878        115267           22.04%             2 /  3 / 1352
    Total          3358662       1077255           32.07%            14 / 10 / 10000
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The following table compares the two attempts.

============================== ============== ==============
Figure                         First          Second
============================== ============== ==============
Adjustment met1 / met2         0.45 / 0.35    0.20 / 0.20
Total overflow                 29,032         10,000
Overflowing GCells             19,415         7,932
Over an SRAM, no capacity      15,588         6,911
Outside the SRAMs              3,391          810
Wire length                    10,785,141 um  9,762,044 um
============================== ============== ==============

The overflow outside the SRAMs is nearly gone. What is left lies over
``g_bank[3]`` (3,047 GCells) and ``u_route_table`` (2,624), and over
``g_bank[2]`` (854), and comes from 251 nets only. Four of the eight nets
that cross the most GCells are clock nets below leaf gates. Each joins
sinks on both sides of ``g_bank[3]``, in the write channel and in the north
read channel, and runs straight across the SRAM (``clknet_0__066010_``
spans y = 1,152 to 1,580 um and crosses 122 GCells).

3. Open
=======

* Global routing does not converge, so it was stopped after the second
  attempt. The nets that cross ``g_bank[3]`` and ``u_route_table`` must be
  found a way round. Leaf gates cloned for each side of a bank, so that no
  clock tree spans an SRAM, are the next step.
* Detailed routing, fill, GDS, antenna repair and timing after routing
  were not run.
