=====================================================
R23: layout of the RTL of 233618a, under way
=====================================================

Run R23 is ``make signoff`` on a clean clone of commit 233618a with an
empty build folder in ``/var/cache``, started on 2026-12-26 at 05:47 on the
machine of R22 (15 cores at 2.0 GHz). Its RTL mends the four defects that
f5a0622 mended, with the routing-table write forwarded to verify's read
register in the table's wrapper instead of held (R22, section 3). Its
flow is R22's, with each stage kept by the content of its inputs
(``scripts/stage.py``), so that ``make signoff`` in the same clone goes on
from its last finished stage. This record gives the stages that had ended
by 07:53 on 2026-12-26; the run goes on from there.

1. Stages
=========

Times from the stage logs. The function checks of 233618a and trial R22m
(``r22_relayout.rst`` 2) ran beside synthesis and global placement.

.. code-block:: text

    stage                       time        result
    synthesis                   4 min 5     104,885 cells (R22: 104,986)
    floorplan                   2 min 9
    global placement            55 min 18   worst slack -1.50 ns at ss (ideal clocks)
    placement repair            10 min 45   -1.99 ns before repair
    detailed placement          5 min 59    worst slack +0.64 ns at ss (ideal clocks); 3_place.odb at 07:07
    clock tree                  39 min 42   35 stems round a macro; 1,573 inv_16, 1,180 buf_16 stem
                                            cells, 1,246 delay cells; repair to 0.000 ns, 16 hold buffers
    global route                started at 07:47

2. Clock tree
=============

The balance at the tree step (placement estimates, nominal at ss) left
the 1,155 group roots between 3.349 and 3.700 ns, two of them over the
ceiling of 3.62 ns: ``clk_egress_root_124`` (16 sinks, 3.700 ns) and
``clk_egress_root_127`` (15 sinks, 3.629 ns). On R22's placement the same
scripts left 37 over, up to 4.035 ns (``r22_relayout.rst`` 2), so the
late egress groups follow the placement of the egress registers, not the
tree step alone.

3. Not run yet
==============

The global route, the detailed route, the routed repair, the final steps,
the GDS, the sign-off run and the project's own checks. ``make signoff``
in the same clone goes on from ``4_cts.odb``, whose key and those of the
stages before it are in the build folder.
