=============================================
R18: branching stem trees (trial)
=============================================

Run R15's ``core_clk`` tree read 2.822 to 4.169 ns derated at ss on its
extracted final database, with 1.347 ns of skew at ss and 0.652 ns at ff
and clock slew up to 736 ps at tt. Each branch group hung on a
``buf_16`` beside its gate over an unbuffered stem, so the latest groups
depended on long routed nets. The R16a trials buffered those stems as a
star from the gates and put the latest groups 0.5 to 0.8 ns later
(``r16_clock_trials``). R18 replaces the star by a tree of buffered stems
that branches on its way out, with the tree builder left only small leaf
groups.

The trial scripts are ``flow/scripts/cts_stem.tcl`` (as ``PRE_CTS_TCL``)
and ``flow/scripts/cts_stem_balance.tcl``. Every trial ran the tree step
alone (``do-4_1_cts do-4_cts``, 4 threads) with a post-tree hook that
runs the balance script and legalises, and no timing repair. Trials t1 to
t6 started from R15's placed database (``3_place.odb``, RTL 82bff47), t7
to t11 from the placed database of RTL 029d1ff that the next full pass
starts from. Figures are from the project's clock report
(``clock_report.tcl``) on each trial's ``4_cts.odb`` with placement
estimates and the fitted wire values (``wire_rc.tcl``), at ss with the
5% derates unless a table says otherwise.

1. Structure
============

A ``clkbuf_16`` beside the ``core_clk`` pin drives the five regional
gates (``sdlclkp_4``, FIRM, as in R15) and the always-on base. Below each
gate, below the trunk for the always-on branch, and below the ``can_clk``
and ``hclk`` pins, the tree is built as follows.

- The sinks (pin locations, so an SRAM clock pin counts where it lies)
  are split by recursive bisection across the longer side of their box.
  Where two sinks along that side lie more than 100 um apart, the split
  goes there instead of at the median, so scattered sinks separate into
  their clusters first.
- A leaf group has at most 120 sinks within 300 um. Groups of up to 48
  sinks are split further until each can be driven by its root alone
  (at most 24 sinks and an estimated 0.10 pF).
- Every group has a ``buf_16`` root at the sink nearest its centroid. The
  tree builder takes the roots of the larger groups, with leaf clusters
  of 16 sinks within 80 um; the root of a small group drives its sinks.
- Every branch and repeater is an ``inv_16``. A branch stands at the
  point of its halves' centroid box nearest its driver, so both stems
  share the way there. A branch takes the halves of a half whose own
  branch would stand within 150 um, while the net stays within 0.15 pF.
- Repeaters stand along each stem so that no stem net carries more than
  0.15 pF on the estimate (623 um of wire with one ``inv_16`` load). One
  more repeater on the last stretch evens the inversions to a group root.

The balance script reads every group's mean nominal latency, pads in
front of bases, branches and group roots only (never in front of a cell
that drives sinks), and then gives a group that is still short of the
3.49 ns target a slower root (``clkbuf_16``, ``clkbuf_8``, ``clkbuf_4``
and smaller ``buf``) where that brings its mean nearer. A branch is
padded by what its earliest group below still lacks, so padding sits as
high in the tree as it can. The delay cells are ``clkdlybuf4s50_2``,
``clkdlybuf4s25_2``, ``clkdlybuf4s15_2``, ``clkbuf_4`` and ``buf_8``, and
in front of an inverter the last one is a buffer.

The flow clones every clock inverter to its loads ahead of the tree
builder (``repair_clock_inverters`` in ORFS's ``cts.tcl``) unless the
inverter is dont_touch. In t1 this moved every stem inverter one stretch
down its stem and renamed it: the ``egress`` base stood about 630 um from
its gate, and the gate took 0.99 ns to drive it. ``cts_stem.tcl`` therefore
sets its inverters dont_touch, and the balance script clears it.

2. Stage delays
===============

The following table gives the delay of one stage at ss from the Liberty
tables, for a chain of equal stages, each loaded with the next cell's
input and the fitted clock wire (0.184 fF/um, 0.34 ohm/um).

============ ========= ========= ========= ========= ==========
Cell         Stage     Net load  Delay     Per mm    Slew at tt
             (um)      (pF)      (ns)      (ns)      (ps)
============ ========= ========= ========= ========= ==========
clkbuf_16    400       0.082     0.342     0.86      70
clkbuf_16    800       0.155     0.481     0.60      171
inv_16       400       0.109     0.160     0.40      58
inv_16       600       0.145     0.208     0.35      77
inv_16       800       0.182     0.260     0.33      96
clkinv_16    800       0.188     0.276     0.35      127
============ ========= ========= ========= ========= ==========

A ``clkbuf_16`` stage of about 0.15 pF is faster per mm than a short one
(0.60 against 0.86 ns/mm), but an ``inv_16`` stage is still twice as fast.
In the design the same holds: with ``clkbuf_16`` stems and branches on
R15's placement (tree step not run, root inputs only) the latest group
root read 5.22 ns at its input, against 3.33 ns with ``inv_16``.

On the latest group of t7 (``clk_context_root_7``, 90 sinks), the path
reads as follows (late latency at each cell's input, ns):

.. code-block:: text

    clk_trunk                  clkbuf_16    0.050
    u_gate_context             sdlclkp_4    0.325
    clk_context_base           inv_16       0.772
    11 branches and repeaters  inv_16       0.918 to 2.658 (0.17 ns a stage)
    clk_context_root_7         buf_16       2.801

The trunk takes 0.28 ns, the gate driving one ``inv_16`` 0.45 ns, and a
stem stage 0.12 to 0.22 ns. Below a root, the tree builder's two levels
took 0.89 ns here (nominal, root input 2.668 ns to a group mean of 3.554
ns), 0.67 ns for groups of up to 25 sinks and about 0.9 ns at 90 to 120
sinks (1.0 to 1.4 ns at 160 to 360 sinks in t1 and t2, which also spread
up to 0.47 ns inside a group). A root driving its own sinks takes about
0.2 ns.

3. Trials
=========

The following table lists the trials. Groups counts the group roots of
all three clocks. Min, max and spread are the nominal ``core_clk``
latencies of all sinks, skew is the derated late less early latency at
each corner, and slew is the count of clock pins over 150 ps at tt and
the worst, read on placement estimates by a trial script (not the
sign-off check). The flow's tree is that of the current trunk script
(``cts_trunk.tcl`` with ``cts_repair.tcl``), read from the full pass's
``4_cts.odb`` on the same 029d1ff placement.

====== ============================================ ====== ====== ====== ====== ===== ===== ======== ======== ========== ======
Trial  Change                                       Groups Min    Max    Spread Skew  Skew  can_clk  hclk     Slew tt    Report
                                                                                ss    ff    late     late     over, ps   passed
====== ============================================ ====== ====== ====== ====== ===== ===== ======== ======== ========== ======
t1     200 sinks/300 um, stem inverters moved       259    --     5.096  --     --    --    --       --       --         --
t2     dont_touch; 400/500, small groups direct     146    3.141  3.773  0.632  0.977 0.547 3.060    1.532    810, 443   12/24
t3     200/350, direct up to 24 sinks               264    3.274  3.733  0.459  0.809 0.475 2.652    1.581    548, 300   12/24
t4     t3, direct by estimated load                 264    3.284  3.733  0.449  0.800 0.467 2.652    1.581    556, 300   13/24
t5     split at gaps over 100 um                    138    3.292  3.762  0.470  0.823 0.398 2.177    1.578    896, 282   12/24
t6     120/300, small groups split to direct        296    3.301  3.623  0.323  0.669 0.360 2.177    1.563    227, 215   14/24
t6b    t6 padded again, ``buf_8`` steps             296    3.374  3.623  0.249  0.599 0.360 2.177    1.563    227, 215   22/24
t7     t6b on the 029d1ff placement                 260    3.368  3.568  0.200  0.546 0.306 2.051    1.248    145, 217   22/24
t8     t7, 60/150 (nearly all groups direct)        1171   3.385  3.569  0.184  0.531 0.299 1.920    1.258    200, 187   24/24
t9     t7, slower roots in the trim                 260    3.368  3.568  0.200  0.546 0.299 2.051    1.248    145, 217   22/24
t10    t9, merge check, ``clkbuf_4`` roots          260    3.393  3.712  0.319  0.674 0.355 2.051    1.248    164, 217   20/24
t11    t9, ``clkbuf_4`` and ``buf_4`` roots         260    3.398  3.568  0.169  0.518 0.297 2.051    1.248    145, 217   24/24
t12    t11, 80/250 (most groups direct)             965    3.344  3.589  0.245  0.591 0.299 1.920    1.248    162, 187   22/24
flow   current trunk script, same placement         --     3.330  4.397  1.067  1.453 0.688 1.998    1.456    1087, 1242 13/24
====== ============================================ ====== ====== ====== ====== ===== ===== ======== ======== ========== ======

In t1 the maximum is the latest group mean that the balance printed. The
misses of t7 and t9 are the early latency of ``ingress`` and of all
sinks, 3.200 ns printed against 3.2, from one group (``clk_ingress_root_7``,
67 sinks, mean 3.380 ns) that the shortest delay cell (about 0.21 ns)
would have carried past the target by as much as it lacked. A
``clkbuf_4`` root lifts such a group by 0.023 ns, since a root that drives
one tree-builder buffer gains little from a weaker cell, and a
``clkbuf_16`` root made it 0.011 ns earlier (its smaller input speeds up
the stage before it). In t10 a stricter check on merged branches put
the latest context groups 0.14 ns later, so t11 keeps t9's tree with the
wider choice of roots.

The following table gives t11 by region (ns, ss with derates). Every
check of the clock report passes (24 of 24), with 96.0% of ``core_clk``
flops behind a regional gate.

========== ====== ======== ======== ======== ======== ========= ========= ========
Region     Sinks  Nom min  Nom max  Nom mean Spread   Early min Late max  Skew
========== ====== ======== ======== ======== ======== ========= ========= ========
ingress    1,062  3.399    3.540    3.481    0.141    3.229     3.717     0.488
context    5,864  3.434    3.568    3.491    0.134    3.262     3.746     0.484
verify     1,793  3.447    3.533    3.489    0.086    3.275     3.710     0.435
egress     2,893  3.428    3.550    3.489    0.121    3.257     3.727     0.470
host       419    3.449    3.533    3.481    0.084    3.276     3.709     0.433
always_on  498    3.398    3.541    3.480    0.143    3.228     3.718     0.490
all        12,529 3.398    3.568    3.489    0.169    3.228     3.746     0.518
========== ====== ======== ======== ======== ======== ========= ========= ========

At ff the skew of all sinks is 0.297 ns. ``can_clk`` reads 2.051 ns late
at most and ``hclk`` 1.248 ns, both at ss. Two targets are still missed
on the estimate: 145 clock pins are over 150 ps at tt (worst 217 ps),
and 16 clock nets carry more than 0.15 pF (section 5). The window and
skew are met on placement estimates only.

4. Cost
=======

The following table counts the clock cells of each tree on the 029d1ff
placement (core 6.78 mm2), from the trial databases and the full pass's
``4_cts.odb``.

====== ======= ======= ======= ======= ======== ============
Tree   Trunk   Stems   Roots   Pads    Builder  Area (um2)
====== ======= ======= ======= ======= ======== ============
flow   --      --      24      421     1,709    36,549
t7     1       449     260     395     2,280    63,744
t8     1       1,522   1,171   1,553   215      80,920
t11    1       449     260     395     2,280    62,288
====== ======= ======= ======= ======= ======== ============

t11's tree takes 25,700 um2 more than the flow's, 0.38% of the core,
while R15 was routed at 47.49% against 46% +- 1. t8 also meets every
check of the clock report but needs 4,462 clock cells against 3,385, and
11 minutes for the tree step against 7 for t11, most of them in the
trim, so t11 is the one proposed.

5. Diagnosis
============

The latest groups are set by path depth, not distance. A binary fan-out
of ``inv_16`` costs about 0.17 ns a level, and 81 context groups need six
or seven levels on top of the stems, so the latest group root sees the
clock at about 2.7 ns and its sinks at about 3.55 ns. Three changes
moved the late end most: the dont_touch on stem inverters (t1 to t2),
splitting at gaps, which cut the latest always-on root from 3.55 to
2.64 ns at its input on R15's placement, and driving small groups from
their roots, which saves about 0.45 ns a group where the tree builder
put two levels above a handful of sinks (t5 to t6). The early end is set
by the padding step: the shortest cell that can be added takes about
0.21 ns, and a slower root adds at most 0.03 ns where the root drives one
tree-builder buffer.

Branching at the point of the box around all group roots below (every
stem then as short as the Manhattan distance) was tried on R15's
placement and read 0.26 to 0.35 ns later at the latest roots, because the
tree then branches near the gate and every long stem starts with a short
stretch.

Of t11's 145 clock pins over 150 ps at tt, 136 are the inputs of leaf
buffers on the tree builder's first net in groups of 60 to 120 sinks
(``clkbuf_0`` driving up to 16 leaf buffers, up to 0.207 pF, seven such
nets over 0.15 pF), 48 of them in ``can_clk``. The other 9 are stem
inputs behind merged branches: nine stem nets carry 0.16 to 0.19 pF on
the estimate where a branch drives four ``inv_16`` inputs (largest
``clk_context_branch_22``, 0.193 pF with 0.042 pF of wire). No sink is
over 150 ps at tt on the estimate. The stricter merge check of t10 left
the largest stem net at 0.168 pF and cost 0.14 ns at the late end.
Smaller groups (t12, at most 80 sinks within 250 um) moved the misses
from the tree builder's nets to the stems (103 stem nets over 0.15 pF,
162 pins over 150 ps) and took 4,284 clock cells and 20 minutes for the
tree step, with ``egress`` early at 3.177 ns.

6. Use in the flow
==================

The following settings in ``flow/pnr_config.mk`` select the stem tree
and its balance, which ``cts_repair.tcl`` then runs in place of
``cts_balance.tcl`` before and after the timing repair. ``cts_balance.tcl``
also pads nets with early sinks and clusters of them, and would undo part
of the balance.

.. code-block:: make

    export PRE_CTS_TCL            = $(ZGW_SCRIPTS)/cts_stem.tcl
    export ZGW_CLOCK_BALANCE_TCL  = cts_stem_balance.tcl
    export ZGW_STEM_GROUP_SINKS  ?= 120
    export ZGW_STEM_GROUP_UM     ?= 300
    export ZGW_STEM_GAP_UM       ?= 100
    export ZGW_STEM_NET_PF       ?= 0.15
    export ZGW_STEM_MERGE_UM     ?= 150
    export ZGW_STEM_CELL         ?= inv_16
    export ZGW_STEM_BRANCH_CELL  ?= inv_16
    export ZGW_STEM_DIRECT_SINKS ?= 24
    export ZGW_STEM_LEAF_SINKS   ?= 16
    export ZGW_STEM_LEAF_UM      ?= 80
    export ZGW_STEM_LEAF_CELLS   ?= clkbuf_16

The flow took the settings of t8 (groups of at most 60 sinks within
150 um) rather than t11's, because pass R18 below was started from t8's
settings before t11 existed. ``flow/pnr_config.mk`` carries what R18
ran.

7. Pass R18
===========

Pass R18 runs the whole clock and routing stage with the stem tree on
R17's placed database (RTL 029d1ff, ``runs/r17_full_pass.rst``), in its
own work folder, with t8's settings and ``cts_repair.tcl`` (timing
repair, then the second balance). Its tree step read ``cts_stem.tcl`` as
committed in 7f8f426 (HEAD differs by one comment) and
``cts_stem_balance.tcl`` as in 95ed78a (its log names ``clkbuf_16``
roots, which only that version's trim chooses). The tree step took 32
minutes, and after the repair it read -0.00 ns of setup and +0.03 ns of
hold on placement estimates with propagated clocks. The project's clock
report of its ``4_cts.odb``:

.. code-block:: text

    region      sinks  nom min  nom max nom mean   spread early min  late max     skew
    ingress      1050    3.418    3.547    3.500    0.129     3.247     3.724    0.477
    context      5805    3.383    3.553    3.487    0.170     3.214     3.731    0.517
    verify       1772    3.432    3.569    3.491    0.137     3.261     3.748    0.487
    egress       2862    3.421    3.558    3.490    0.137     3.250     3.736    0.486
    host          416    3.455    3.541    3.501    0.087     3.282     3.719    0.437
    always_on     495    3.446    3.555    3.487    0.109     3.274     3.733    0.459
    all         12400    3.383    3.569    3.490    0.186     3.214     3.748    0.534
    clock report: 24 passed, 0 failed

No register clock pin is over 150 ps at tt on the estimate, with either
the platform's or the fitted wire values (worst 131 and 145 ps), against
199 for R17's tree on the same placement. The global route kept an
overflow of 49 (R17: 39) and read -1.497 ns after its repair
(``g_bank[3]`` read data, margin -1.5 ns); its antenna repair inserted
7,895 diodes. The clock report's bad-input case removes the 63 delay
cells of the host branch and fails as it must (host early 2.209 ns). The
detailed route ran on 4 threads beside R17's sign-off run (violations
after each pass: 112029 77630 72055 9240 888 159 107 73 18 6 6 0), and
233 nets were over the antenna ratio after it (R17: 221).

The project's clock report on that routed database, read with the
routed-database repair's own extraction (one SPEF for both corners, which
on R15 read the slow corner 0.1 to 0.3 ns early), shows the routed stems
spreading less than R17's tree but still outside the window:

.. code-block:: text

    region      sinks  nom min  nom max nom mean   spread early min  late max     skew
    ingress      1050    3.359    3.558    3.463    0.199     3.191     3.736    0.545
    context      5805    3.373    3.720    3.510    0.347     3.204     3.906    0.702
    verify       1772    3.264    3.516    3.352    0.252     3.101     3.692    0.591
    egress       2862    3.236    3.408    3.310    0.172     3.074     3.578    0.504
    host          416    3.530    3.634    3.585    0.104     3.353     3.816    0.462
    always_on     495    3.265    3.468    3.358    0.203     3.102     3.642    0.540
    all         12400    3.236    3.720    3.434    0.484     3.074     3.906    0.832
    clock report: 15 passed, 9 failed (R17 final: spread 1.258, skew 1.630)

The regions' means now differ by up to 0.28 ns (egress 3.310, host
3.585), which a balance on the extracted clock nets, per region and
group, is to remove; it is not written yet. The routed-database repair
read -1.782 ns at ss on the extracted wires (hold +0.014 ns at ff) and
-1.956 ns after its own repair (R17: -1.302), again on the buffer-bank
read data. Its detailed route, the GDS and sign-off were still running
when this record was committed, so R18 has no sign-off figure.

8. Not checked
==============

- No trial was routed or extracted, so every figure rests on placement
  estimates. The 0.15 pF bound and the slew are those of the estimate,
  and clock slew at tt was read by a trial script, not by sign-off.
- In the trials, timing repair after the tree (``cts_repair.tcl``) was
  not run. Pass R18 ran it and kept the spread on estimates (section 7),
  but no routed or extracted figure of the stem tree exists yet.
- Utilization, idle power and the routed clock nets' capacitance with the
  larger tree were not measured.
- The balance aims at the mean of each group at ss only. The fast corner
  is seen only through the clock report's ff skew.
