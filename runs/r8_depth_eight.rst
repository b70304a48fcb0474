============================
R8: FIFO_DEPTH 8, placed
============================

Run R8 took the RTL of commit 660d76b, whose ``FIFO_DEPTH`` default moved
from 16 to 8 after the count of run R1, through ``make flow-place`` in 43
minutes and then through every check on ``3_place.odb``.

.. code-block:: text

    outline: cells 609505 um2, scan growth 75804 um2, macros 2104277 um2, cell growth 1.15
    outline: core 3108.68 x 2072.64 um (6443175 um2), die 3138.12 x 2094.40 um
    utilization 45.82% over a core of 3108.68 x 2072.64 um
    floorplan check: 20940 passed, 0 failed
    flow reports: 194 passed, 0 failed
    SIGNOFF PARTIAL sukhona_zgw (not signed off): 5 passed

The crossings and structure checks of sign-off also passed on this
database (``-D stage=3_place``), apart from the two pending rows that stay
until a final netlist exists. The following table compares R7 (RTL of
41ab491 at depth 16) with R8.

============================ ================ ================
Figure                       R7 (depth 16)    R8 (depth 8)
============================ ================ ================
Cells after synthesis        82,805           78,336
Flops                        13,592           12,090
Core                         3,143.6 x        3,108.7 x
                             2,094.4 um       2,072.6 um
Placed cells (no taps)       91,073           86,269
Placed cell area             836,461 um2      776,198 um2
Utilization, placed          45.78%           45.82%
core_clk WNS / TNS (ss)      -0.00 / -0.00    -0.01 / -0.01
can_clk WNS (ss)             8.21             8.89
hclk WNS (ss)                7.67             7.42
Crossings, 10 ns bound       2.20             2.65
Worst removal (ff)           -0.04            -0.03
============================ ================ ================

R7's cell and flop counts after synthesis are those of run R6, whose RTL
differs from R7's only in assertions, which synthesis removes.

Placement grew the cells by 13.3% over the scan-swapped netlist, so the
1.15 allowance left the placed design 0.18 points under the target.

The one failing endpoint is ``u_slot_table.mapped[28]``, reached from
``u_slot_table.alloc_done[0]`` through 34 cells (11.75 ns against
11.73 ns). The slot table is placed in two parts. About 950 of its flops sit
with the CAN-FD ingress FIFO in the south-west cluster near the
``can_in_`` pins, and about 1,000 in the band between the context SRAMs and
the bank block, so its allocation paths cross some 500 um with buffers.
The worst removal checks are ``hresetn`` to ``u_ahb.hrdata``, 0.18 ns early
at the slow corner with ideal clocks, which the clock tree's latency and
hold repair will change.

Not run: clock tree, routing, extraction and everything after them in this
flow.
