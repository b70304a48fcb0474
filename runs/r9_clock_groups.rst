==========================================================
R9 and R10: clock trees without leaf gates, bank channels
==========================================================

Run R9 placed the RTL of commit 97e68e9 with the synthesis and floorplan
of commit c0b4bbf (``make flow-place``, 8 threads, 44 minutes): no leaf
clock gates, and bank channels widened to 160 um (write), 150 um (read)
and 120 um (between the banks). Synthesis gave 95,125 cells, placement
reached 46% utilization on a 3,151.00 x 2,102.56 um core with core_clk
WNS +0.01 ns at ss (ideal clocks). The clock tree stage (``make pnr-cts``,
4 threads) was then run twice, R9a and R9b, and R9a was routed globally.

1. Leaf gates
=============

Trial trees on the R8 placement, with the 243 leaf gates taken out by a
trial script that is not part of the flow and their sinks moved to the
gate's clock net, gave the following latest nominal latency at ss before
padding. Each row adds one change.

=================================================================== =============== ===============
Trial tree                                                          context (ns)    all (ns)
=================================================================== =============== ===============
R4 tree, leaf gates                                                 5.133           5.392 (late)
leaf gates taken out                                                4.688           4.762
``-no_insertion_delay``                                             4.176           4.176
groups of at most 1,500 sinks and 1,500 um, one root each           3.446           3.502
=================================================================== =============== ===============

Without ``-no_insertion_delay`` the tree builder put a ``clkbuf_16`` of
0.5 ns above each register tree to match the SRAMs' own insertion delay.
Ten always-on group roots on the core_clk pin loaded the port with
0.19 pF and slowed every gate by 0.4 ns, so the always-on branch keeps
one root. Synthesis therefore keeps every enable as a multiplexer
(``CLOCK_GATE_MIN = 0``).

2. Padding
==========

Padding at a net's driver first delayed whole subtrees, because nets that
also drive buffers were padded, and the tree builder's dummy loads (clock
buffers without an output net) hid nets that drive sinks alone. Both were
fixed in ``cts_balance.tcl``, and clusters of early sinks are buffered at
their pins' centroid (an SRAM clock pin lies up to 600 um from the macro's
origin).

3. Timing
=========

R9a moved each enable flop beside its gate. Its Q also feeds the units as
a clock enable, and the path to ``u_slot_table.owner_pdu[0][43]`` crossed
the die and carried 26 ``rebuffer`` cells in a row from repair:

.. code-block:: text

    1    0.00    0.04    0.22   13.09 v rebuffer38954/X (sky130_fd_sc_hd__buf_2)
                                 -1.27   slack (VIOLATED)

R9b leaves the enable flops where placement put them and takes rebuffer
chains out after repair (14 cells). The following table compares the two.

====== =============== =============== ============= ============ ===========
Run    Setup WNS (ns)  Setup TNS (ns)  Hold (ns)     can_clk late Stage time
====== =============== =============== ============= ============ ===========
R9a    -1.27           -618.16         +0.03         3.189        20 min
R9b    -0.12           -1.87           +0.03         2.327        15 min
====== =============== =============== ============= ============ ===========

Figures are the repair's own at ss (setup) and ff (hold), flow SDC,
placement parasitics.

4. Clock report of R9b
======================

``make clock-report PNR_WORK=build/pnr_b`` on R9b's ``4_cts.odb`` gives,
at ss with the 5% derates:

.. code-block:: text

    region      sinks  nom min  nom max nom mean   spread early min  late max     skew
    all         11502    3.287    3.685    3.438    0.398     3.122     3.869    0.747
    FAIL  core_clk all       early 3.122 >= 3.2 at slow
    FAIL  core_clk all       late  3.869 <= 3.8 at slow

The late side is missed in ingress (3.869 ns) and egress (3.806 ns) and the
early side in every region by up to 0.08 ns. ``can_clk`` (2.327 ns) and
``hclk`` (1.228 ns) are met. From 5.392 ns late in R4 the miss is now
0.07 ns.

5. Global route of R9a
======================

``make pnr-grt`` on R9a stopped with overflow after 32 minutes:

.. code-block:: text

    met1           1098163        458984           41.80%             6 /  2 / 9822
    met2            960456        419642           43.69%             2 /  6 / 13786
    Total          3401898       1234460           36.29%            16 / 12 / 28805
    [ERROR GRT-0116] Global routing finished with congestion.

Of the overflow in the last congestion report, 20,591 lies in GCells over
SRAMs (no capacity on met1 to met4): 5,610 over bank 0, 4,619 over bank 2,
3,680 over bank 3, 2,895 over the routing table. The nets that cross bank
0 most often join slot-table cells in the write channel (y near 950 um) to
cells south of the bank (y near 500 um). With 160 um the channels were
wider than the 150 um below which ``macros.tcl`` put soft blockages at their
mouths, so the placer filled them.

6. R10
======

Every channel between two SRAMs that face each other across less than
200 um now has a soft blockage over its whole length (six channels; the
237 um ingress corridor between the context SRAMs stays open). Run R10
placed again (35 minutes, 10 threads): 95,125 cells, 46% utilization,
WNS 0.00 ns, floorplan check 21,017 passed, 0 failed. Its clock tree and
global route were started at the end of the session and have no figures
here. Detailed routing, GDS and the full sign-off run were not reached.
