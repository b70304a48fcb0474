=======================================
R16a: buffered clock stems (trial)
=======================================

Run R15's tree drives each branch group from a ``buf_16`` beside its
regional gate over an unbuffered stem to the tree builder's first buffer.
Those stems and the tree's upper levels load their drivers with 0.5 to
0.65 pF, and their delay follows the route: the nominal spread of all
``core_clk`` sinks at ss was 0.449 ns on placement estimates after the
tree (4_cts.odb) and 1.000 ns on R15's extracted final database. The
placement estimate of clock wire delay is 1.85 times too small on R15
(``r15_correlation``), which is where long unbuffered clock nets lose
their balance.

The trial replaced each stem by a buffered one. Every trial started from
R15's placed database (3_place.odb, RTL 82bff47) and ran the tree step
with its padding and no timing repair, on 4 threads (10 to 14 minutes).
The figures are from the project's clock report and a per-group latency
script, at ss with placement estimates and the 5% derates. The trial's
scripts are those of commit 32829d1.

1. Structure tried
==================

A ``clkbuf_16`` at the ``core_clk`` pin drives the five gates and the
always-on roots, because the port's own drive gave the gates' clock pins
201 ps of slew at tt in R15 against 150 ps. Below each gate, each branch
group has a root ``clkbuf_16`` (where the padding goes), a stem of
``clkinv_16`` pairs at most about 400 um apart along the line to the
group's centroid, and a ``buf_16`` hub whose net the tree builder takes.
No stem net carries more than about 0.13 pF. Leaf clusters were cut from
30 sinks within 150 um to 16 within 100 um, since R15's leaf buffers gave
2,715 clock pins 160 to 200 ps of slew at tt.

2. Results
==========

The following table lists the trials. Groups is the number of branch
groups of all three clocks, max is the latest group mean or the latest
nominal sink of ``core_clk``. For cts1 and cts2 it is the latest sink
that the padding step printed, since no clock report was run on them.

========= ======================================== ======= ========= ========= ========
trial     groups by sinks, span; leaf cluster      groups  nom min   nom max   spread
========= ======================================== ======= ========= ========= ========
R15 tree  1,500, 1,500 um; 30 within 150 um        24      3.330     3.779     0.449
cts1      600, 600 um; 16 within 100 um            106     --        5.245     --
cts2      700, 800 um; fan-out buffers of 6        55      --        4.265     --
cts3      350, 400 um; fan-out buffers of 6        117     3.335     4.417     1.082
cts4      200, 300 um; fan-out buffers of 8        178     3.352     4.291     0.939
cts5      cts4, stems over 1,800 um on the gate    196     3.343     4.592     1.249
cts6      1,500, 1,500 um; 30 within 150 um        --      3.373     4.311     0.938
cts7      1,500, 1,500 um; 16 within 100 um        --      3.373     4.373     1.001
========= ======================================== ======= ========= ========= ========

Inside a group the tree builder stays balanced (0.01 to 0.1 ns of
spread in every trial), but the latest groups came out 0.5 to 0.8 ns
after R15's. A path through cts2's far verify group shows why:

::

  clk_trunk                  clkbuf_16   0.36 ns at the gate's clock pin
  u_gate_verify              sdlclkp_4   0.71
  clk_verify_fanout_0        clkbuf_16   0.99
  clk_verify_root_0          clkbuf_16   1.44
  six clkinv_16 stages                   2.57 (about 0.19 ns a stage, 0.6 ns/mm)
  clk_verify_hub_0           buf_16      2.73
  three tree levels                      3.77 at the sinks

With the gates, fan-out, root and hub, about 1.3 ns passes before and
after the stems, and a stem costs 0.6 ns/mm, so a group 2.8 mm from the
pin cannot come in under about 4.1 ns. In cts1 the context gate drove 36
roots directly and reached them at 2.7 ns. Sinks lie up to 3.34 mm
(Manhattan) from the ``core_clk`` pin, and half of them beyond 1.85 mm.

3. Diagnosis and next step
==========================

A star of separate stems pays every fan-out stage at the pin, and a
large group pays three or four tree levels at its end. The stems
therefore need to branch on the way (a buffered tree of stems whose
branch points are themselves stem stages), so that the fan-out is spread
over the distance, with groups of one or two tree levels at the ends.
The trial is not adopted: commit 989169d restores R15's tree script, and
the core_clk window and skew stay open with R15's figures.

4. Not checked
==============

No trial was routed or extracted, and clock slew at tt was not measured
on the trials. The clock wire values proposed by ``r15_correlation`` were
not used here. Leaf gates (synthesis ``clockgate``) were not tried with
the new RTL.
