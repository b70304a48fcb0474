=====================================
R4: clock trees with regional gates
=====================================

Run R4 built the clock trees on a copy of the R3 placed database
(``make pnr-cts``, ``flow/pnr.mk``, 4 threads) with the project's own hooks:
``cts_trunk.tcl`` before the tree builder, ``cts_repair.tcl`` with
``cts_balance.tcl`` after it. The clock report and the timing reports were
then made on ``4_cts.odb`` (``make clock-report pnr-timing``). The stage took
4.5 minutes. All figures use placement parasitics, and the SRAM clock pins
rest on the typical-only SRAM view, so they are estimates.

The tree meets the early side of the insertion window in every region but
always-on, the gating share and the ``hclk`` ceiling. It misses the late
side of the window by up to 1.6 ns, the skew limit and the ``can_clk``
ceiling.

.. code-block:: text

    cts_balance: branch clk_context_root    5296 sinks, mean 4.033 ns, latest 4.577 ns, 0 cells
    cts_balance: branch clk_egress_root     3896 sinks, mean 4.196 ns, latest 5.133 ns, 0 cells
    cts_balance: branch clk_host_root        426 sinks, mean 3.219 ns, latest 3.460 ns, 1 cells
    cts_balance: early sinks padded on 152 nets, 210 cells in all
    FAIL  core_clk egress    late  5.392 <= 3.8 at slow
    FAIL  core_clk always_on early 3.166 >= 3.2 at slow
    FAIL  can_clk  late 3.545 <= 3.0 at slow
    PASS  core_clk flops behind a regional gate 12101 of 12602, 96.0% >= 85%
    clock report: 12 passed, 12 failed

1. Trunk and stems
==================

The first tree was built with the gates where placement had left them.
The tree builder moved each clock gate towards the middle of its sinks, so
the trunk from the mid-south pin was one unbuffered net of up to 1.8 mm,
driven by the port's ``buf_4``. It took 2.2 ns to reach the egress gate.
The gates, their enable flops and a root buffer for the always-on branch
are now placed a few rows above the pin and held FIRM while the tree is
built.

The gate then saw the clock at 0.19 ns, but each ``sdlclkp_4`` drove the
stem to its tree's first buffer, 1.8 mm away at the sinks' centroid, and
took 2.0 ns for it. A buffer was put after each gate. As a ``clkbuf_16`` it
stopped the tree builder, which skips a net whose driver is one of its own
buffers:

.. code-block:: text

    [WARNING CTS-0105] Net "gclk_context_tree" already has clock buffer clk_context_root. Skipping...

The context branch then had 5,296 sinks on one buffer (mean 15.7 ns). The
root buffers are ``buf_16`` cells, which the tree builder does not count as
its own, and the same was done for ``can_clk`` and ``hclk`` at their pins.

2. Enable paths
===============

With the enable flops beside their gates, the OR of each region's busy
bits crosses half the die to the south edge. Before repair the net into
``u_clock_control.en_egress`` was driven by a ``nand3_1`` and took 6.8 ns,
with a setup time of 3.3 ns at the slow edge (slack -6.8 ns).
``repair_design`` now runs ahead of ``repair_timing``, and that net is
driven through four ``buf_16`` repeaters. The enable paths are the worst
``core_clk`` paths of the func mode (section 4).

3. Insertion delay
==================

Padding cannot pull a late sink in. ``cts_balance.tcl`` pads a branch at
its root towards a mean of 3.49 ns, never past a latest sink of 3.62 ns,
and gives the sinks that run more than 0.08 ns early a clock buffer of
their own with delay cells in front of it. No branch root was padded,
except host, because every branch mean was already above 3.49 ns.

The late sinks are behind the leaf gates that synthesis added. A leaf
gate's tree adds the gate and up to three levels below the region's own
three. The worst sink, ``g_bank[0].u_buf_bank.rdata1[23]``, is behind a
leaf gate whose 128 flops spread over 1,000 um, from the bank block to the
egress units.

The following table gives the ``core_clk`` latency at the slow corner
(nominal is the midpoint of early and late latency) for the three trees.

======================================== =========== =========== =========== ===========
Tree                                     Nominal min Nominal max Nominal     can_clk
                                         (ns)        (ns)        mean (ns)   late (ns)
======================================== =========== =========== =========== ===========
Gates where placed                       3.783       7.070       5.918       3.927
Gates at the pin, no stem buffers        0.522       6.242       4.920       3.927
R4: stem buffers, padding, repair        3.333       5.135       4.014       3.545
======================================== =========== =========== =========== ===========

The following table gives the R4 tree by region at the slow corner, with
the 5% derates for early and late latency.

========== ======= =========== =========== =========== =========== ===========
Region     Sinks   Nominal min Nominal max Nominal     Early min   Late max
                   (ns)        (ns)        mean (ns)   (ns)        (ns)
========== ======= =========== =========== =========== =========== ===========
ingress    706     3.431       4.174       3.666       3.260       4.383
context    5,296   3.392       4.586       4.054       3.223       4.815
verify     1,793   3.416       4.164       3.677       3.245       4.372
egress     3,896   3.369       5.135       4.239       3.200       5.392
host       426     3.379       3.956       3.578       3.210       4.154
always-on  503     3.333       4.443       3.913       3.166       4.665
========== ======= =========== =========== =========== =========== ===========

The skew, latest late less earliest early latency over all ``core_clk``
sinks, is 2.226 ns at the slow corner and 0.919 ns at the fast one. It has
no common-path credit, so it is the window's spread rather than the skew
of any one register pair. ``hclk`` reaches 1.764 ns late at the slow
corner.

4. Timing after repair
======================

Repair ran once on the flow SDC, after the SDC had been read on the built
tree, and ended at -0.06 ns setup at the slow corner and +0.03 ns hold.
Each sign-off mode was then timed alone with its own SDC
(``make pnr-timing``), as given in the following table.

====== ====== ============== ============== ==============
Mode   Corner Setup WNS (ns) Setup TNS (ns) Hold WNS (ns)
====== ====== ============== ============== ==============
func   slow   -0.450         -1.782         0.254
func   fast   4.069          0              0.028
shift  slow   2.981          0              0.088
shift  fast   7.437          0              -0.029
====== ====== ============== ============== ==============

The worst func paths end at ``u_clock_control.en_egress`` and
``g_eth[1].u_fifo.count[4]``. The two views differ by 0.39 ns, which was
not traced.

The stage added 4,311 cells (210 of them padding, 941 hold buffers), and
the cell area, without taps and macros, grew from 822,782 to 896,417 um2.

5. Open
=======

* The late side of the window (3.8 ns) is missed in every region, by up to
  1.6 ns in egress, and the skew with it. Padding cannot fix it. Three
  trial trees were built without padding or repair and compared with the
  latest sink of the R4 tree before padding (5.133 ns). None came near
  3.62 ns, as the following table gives. Cloning, done by a trial script that is not part of the
  flow, gave each leaf gate one copy for every 300 um square of its flops.

  ============================================================= ================
  Trial tree                                                    Latest (ns)
  ============================================================= ================
  ``-sink_clustering_size 12 -sink_clustering_max_diameter 60`` 5.133
  ``-distance_between_buffers 100``                             6.547
  leaf gates cloned, 431 copies                                 4.897
  ============================================================= ================

  The region trees' own top levels, at 0.66 to 0.79 ns a stage at the slow
  corner, take most of the latency, so a faster trunk below each gate
  (larger drivers and fewer, shorter stages to the leaf clusters) must come
  before the window can be met.
* The always-on branch has sinks at 3.166 ns early, below the 3.2 ns floor.
* ``can_clk`` reaches 3.545 ns late, against 3.0 ns.
* Not run on this tree: extraction after routing, and sign-off timing.
