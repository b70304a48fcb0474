======================================
R6: CI target from a clean checkout
======================================

Run R6 ran ``make -j3 flow-ci`` in a fresh clone of commit 7efd466, the way
CI runs it, with nothing built beforehand. It passed and took 49 minutes
50 seconds.

.. code-block:: text

    utilization 45.62% over a core of 3143.64 x 2094.40 um
    floorplan check: 21012 passed, 0 failed
    flow reports: 197 passed, 0 failed
    SIGNOFF PARTIAL sukhona_zgw (not signed off): 4 passed; not applicable: lock
    real    49m48.986s

The following table gives the time of each step.

=============================== ===========
Step                            Time
=============================== ===========
Synthesis                       3 min
Floorplan, macros, taps, grid   1.5 min
Global placement without pins   1.5 min
Timing-driven global placement  41.6 min
Reports, checks, early run      about 3 min
=============================== ===========

Global placement takes most of the time, in its two ``repair_design``
rounds, which inserted 5,449 and 1,513 buffers. That is also what keeps the
database at the utilization target, so it stays in the CI target. The CI
target does not meet the 20 minutes that CI aims at.

At global placement, before ``repair_timing``, the worst func slack over
both corners was -0.89 ns with a TNS of -55.77 ns. The netlist had 82,805
cells and 13,592 flops. The lock check was not applicable because the clone
had no lock folder beside it, which CI has.
