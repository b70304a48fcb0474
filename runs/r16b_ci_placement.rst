========================================
R16b: CI placement without timing drive
========================================

CI takes the design through global placement and checks that database
(constraints, macros, supplies, floorplan, scan, early sign-off). In the
CI rehearsals it took about 37 minutes against the 20 it aims at, and 25
of them were the timing-driven global placement (R15: 1,390 s in
``global_placement -timing_driven``). Its two timing-driven rounds run
``repair_design`` and keep the result, which adds 24% of cell area:

::

  [INFO GPL-0107] Timing-driven: repair_design delta area: 186742.203 um^2 (+17.18%)
  [INFO GPL-0107] Timing-driven: repair_design delta area: 75727.859 um^2 (+6.23%)
  [INFO GPL-1013] Total timing-driven delta area: 262470.07 (+24.15%)

Three ways of placing CI's copy without the timing-driven mode were tried,
each in its own work folder (``build/flow_ci``) on 4 threads, with the
RTL of commit 3137e09. The flow's own placement stayed timing-driven.

1. Results
==========

The following table lists the attempts.

======================================== ============== ====================================
attempt                                  time           result
======================================== ============== ====================================
placement only                           13 min 26 s    utilization 44.26% against 46 +- 1
plus ``remove_buffers`` and repair        92 min 51 s    ``repair_design`` took 5,097 s;
                                                        utilization 46.73%, check passed
plus repair, synthesis buffers kept      over 25 min    stopped inside ``repair_design``
                                                        at 93,000 of about 106,000 nets
======================================== ============== ====================================

Without the timing-driven mode the database lacks the repair buffers
that the flow's own placement has at this stage, and the floorplan check
fails on utilization, as it should. Repairing it afterwards costs more
than the timing-driven mode saves, because ``repair_design`` on a
placement that was never repaired works through thousands of long
high-fanout nets.

2. Outcome
==========

No change was adopted, and CI stays at about 37 minutes. Reducing the
timing-driven rounds (``-timing_driven_net_reweight_overflow``) or
checking the utilization on the flow's own database instead were not
tried.
