=====================================
R3: outline with placement growth
=====================================

Run R3 rebuilt the flow from the RTL of commit 357f720 with the two fixes
that R2 called for: the outline counts cells at 1.15 times their
scan-swapped area, and flops are named inside their own modules before
flattening. It ran ``make flow-place`` in 45 minutes, 33 of them in global
placement, and then every check on ``3_place.odb``.

.. code-block:: text

    outline: cells 646900 um2, scan growth 84569 um2, macros 2104277 um2, cell growth 1.15
    outline: core 3137.20 x 2091.68 um (6562018 um2), die 3166.64 x 2113.44 um
    utilization 45.73% over a core of 3137.20 x 2091.68 um
    floorplan check: 20994 passed, 0 failed
    flow reports: 194 passed, 0 failed
    SIGNOFF PARTIAL sukhona_zgw (not signed off): 5 passed

Placement grew the cells by 12.5% this time (731,469 to 822,718 um2), a
little less than the 15% allowed for, so the placed design came out
0.27 points under the target, within the 1 point that the floorplan check
allows. Flops now keep their own names (``u_ahb.req_write$_DFFE_PP_``,
``u_can_in_fifo.wr_gray[0]$_SDFF_PP0_``).

The following table compares R2 and R3.

============================ ================ ================
Figure                       R2               R3
============================ ================ ================
Cells after synthesis        78,942           81,035
Scan flops                   13,096           13,491
Core                         3,065.9 x        3,137.2 x
                             2,042.7 um       2,091.7 um
Placed cells (no taps)       87,243           89,157
Placed cell area             815,472 um2      822,718 um2
Utilization, placed          47.72% (fail)    45.73%
core_clk WNS / TNS (ss)      -0.05 / -0.05    -0.01 / -0.03
can_clk WNS (ss)             8.40             7.87
hclk WNS (ss)                7.55             7.70
Crossings, 10 ns bound       2.27             2.81
Worst removal (ff)           -0.05            -0.01
============================ ================ ================

The three failing ``core_clk`` endpoints are in the slot table
(``u_slot_table.dropped_slots[23]``, ``mapped[29]``, ``mapped[26]``), reached
from ``u_slot_table.b_fresh_own[1]`` and ``alloc_done[0]`` through about 30
cells, with a broadcast to the 32 slots through three ``buf_12`` stages
(fanout 56, 16 and 15) and a setup time of 0.83 ns at the ``sdfrtp_1`` scan
flop. The worst removal checks are ``hresetn`` to ``u_ahb.hrdata``, which
arrive 0.12 ns early at the slow corner with ideal clocks. Both are for the
clock tree step and its repair to judge again.

Not run: clock tree, routing, extraction and everything after them.
