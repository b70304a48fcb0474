============================================================
R15 correlation: placement wire estimates against extraction
============================================================

R15's routed database before its repair (``5_3_fillcell.odb``) was timed
at the slow corner in func mode with propagated clocks, once with the
placement estimate (``estimate_parasitics -placement`` with the
platform's ``setRC.tcl``) and once with its own extraction
(``5_4_eco_before.spef``). The same comparison was then repeated with
fitted ``set_wire_rc`` values, and the placed database ``3_place.odb``
was timed with those values. Every figure here comes from
``flow/scripts/correlate.tcl`` on R15, except the repair trial of
section 6.

1. Why
======

On the routed database before the repair, ``u_slot_table.check_map[0]``
read -0.755 ns with placement estimates and -2.341 ns extracted
(``r15_new_synthesis.rst`` 4). Repair before routing therefore works to
a figure about 1.6 ns too good.

2. Method
=========

The script reads the database with the slow Liberty views and
``sukhona_zgw_func.sdc``. It takes the nets of the 200 worst setup paths
(one per endpoint) and the 300 nets with the largest extracted load,
together with every clock net, and gives for each net:

- pin capacitance (the same in every reading) and wire capacitance
- resistance: the sum over the extracted network, and Steiner length
  times the wire value for the estimate, which has no resistor network
- the worst driver-to-load Elmore delay (``sta::find_elmore``)
- HPWL, Steiner length and routed length (centre line of the
  detailed route, read from the database's wires)

Rows ``over SRAM`` and ``clear`` split the nets by whether their pin box
overlaps an SRAM. The Steiner length comes from an estimate with one wire value for every
net, as wire capacitance over that value. The estimator gives the clock
value only to nets that the timer counts as clock nets, and 577 of the
1,023 nets that the database marks as clock carry the signal value. Each
net is therefore classed by the value that its estimate carries, which
leaves 446 clock nets and 2,973 signal nets. Length bands are by routed
length.

It was run through the ORFS ``run`` target on the configuration of
``flow/pnr_config.mk``, with its own work folder and one corner:

.. code-block:: text

    CORR_ODB=build/pnr/results/sky130hd/sukhona_zgw/base/5_3_fillcell.odb \
    CORR_SPEF=build/pnr/results/sky130hd/sukhona_zgw/base/5_4_eco_before.spef \
    CORR_REPORT=<work>/r15_routed.txt \
    make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/pnr_config.mk WORK_HOME=<work> \
      NUM_CORES=4 CORNERS=slow run RUN_SCRIPT=$PWD/flow/scripts/correlate.tcl

``CORR_WIRE_RC`` (signal R, signal C, clock R, clock C in ohm/um and
fF/um) sets the values of the second pass. Without it the script fits
them. With no ``CORR_SPEF`` it reads a placed database and compares the
given values with the stock ones. A routed run takes about 70 s and
4 GB.

3. Stock estimate against extraction
====================================

The following lines from the script give sums over each band, the
estimate first and the extraction second (capacitance in fF, resistance
in ohm, Elmore delay in ps).

.. code-block:: text

    signal nets: stock against extracted
    band       nets      HPWL   Steiner    routed    r/S    pin C    wire C    wire C ratio        R        R ratio   Elmore   Elmore ratio
    <100       1669     30657     31655     29987   0.95   7899.0    5456.5    5457.6  1.00    28264    92300  3.27    384.1    610.0  1.59
    100-300     406     66982     79898     79946   1.00  11190.2   13772.5   14239.5  1.03    71341   148492  2.08   1519.5   2495.0  1.64
    300-1000    670    214074    308981    322497   1.04  31052.1   53260.6   59097.0  1.11   275889   573739  2.08   9564.4  15538.1  1.62
    >1000       228    216545    246653    289892   1.18   6345.8   42516.8   59408.2  1.40   220237   272968  1.24  19924.4  28676.6  1.44
    all        2973    528258    667187    722321   1.08  56487.2  115006.3  138202.3  1.20   595731  1087499  1.83  31392.3  47319.8  1.51
    over SRAM   210    142760    150500    183165   1.22   4077.3   25942.5   35319.8  1.36   134382   177008  1.32  12169.9  18341.5  1.51
    clear      2763    385498    516687    539156   1.04  52409.8   89063.9  102882.5  1.16   461350   910491  1.97  19222.4  28978.3  1.51

    clock nets: stock against extracted
    <100        315      2340      2372      2117   0.89   2389.3     509.9     419.0  0.82      372    10940 29.43     89.5     95.2  1.06
    100-300      24      4609      4757      4862   1.02    381.7    1022.6     879.3  0.86      745     2647  3.55     42.7     50.9  1.19
    300-1000     71     36167     43863     44414   1.01   2920.6    9428.9    8141.8  0.86     6873    21129  3.07    483.5    698.4  1.44
    >1000        36     54329     62025     64697   1.04   1565.0   13333.1   11313.5  0.85     9719    25456  2.62   1764.0   3552.7  2.01
    all         446     97445    113018    116091   1.03   7256.6   24294.5   20753.6  0.85    17710    60171  3.40   2379.7   4397.1  1.85

On signal nets the estimate misses 20% of the wire capacitance and a
third of the wire delay, and the miss grows with length: nets over
1,000 um are routed 18% longer than their Steiner trees and carry 40%
more wire capacitance than estimated. Per routed um they carry 0.205 fF
against the stock 0.172 fF/um (met1), since they run mostly on met2 to
met4 with neighbours on both sides. On clock nets the stock met3 value
puts 15% too much capacitance and about half the delay, because the
stock clock resistance (0.157 ohm/um) leaves out the vias and the lower
layers at every sink. Over all 107,721 nets that the database does not
mark as clock, the stock estimate gives 1,279,130 fF of wire
capacitance against 1,500,689 fF extracted (ratio 1.17).

The summed resistance is not a measure of delay here: every load's via
stack and pin access add to the extracted sum (3.3 times the estimate on
nets under 100 um) without lying on the path to the other loads. The
resistance is therefore fitted on Elmore delay.

4. Fitted wire values
=====================

The values were fitted on the nets of 100 um and longer, which carry
nearly all of the wire delay. Capacitance is the extracted wire
capacitance over the Steiner length of those nets, so it carries the
routes' detours. Resistance was then scaled so that the summed Elmore
delay of the estimate equals the extracted one, which is exact in one
step because the estimate's Elmore delay is linear in the resistance
for a given capacitance. The fit and the values proposed from it are
listed in the following table.

=============== ============== ============== ============== ==============
Values          signal R       signal C       clock R        clock C
                (ohm/um)       (fF/um)        (ohm/um)       (fF/um)
=============== ============== ============== ============== ==============
stock           0.893 (met1)   0.172 (met1)   0.157 (met3)   0.215 (met3)
fitted          1.150          0.2089         0.337          0.1838
proposed        1.15           0.209          0.34           0.184
=============== ============== ============== ============== ==============

In the units of ``set_wire_rc`` (kohm and pF per um) the proposal is:

.. code-block:: text

    set_wire_rc -signal -resistance 1.15e-3 -capacitance 2.09e-4
    set_wire_rc -clock  -resistance 3.4e-4  -capacitance 1.84e-4

The same nets with the proposed values (``CORR_WIRE_RC="1.15 0.209 0.34
0.184"``) read as follows.

.. code-block:: text

    signal nets: fitted against extracted
    band       nets      HPWL   Steiner    routed    r/S    pin C    wire C    wire C ratio        R        R ratio   Elmore   Elmore ratio
    <100       1669     30657     31655     29987   0.95   7899.0    6615.8    5457.6  0.82    36403    92300  2.54    478.3    610.0  1.28
    100-300     406     66982     79898     79946   1.00  11190.2   16698.7   14239.5  0.85    91883   148492  1.62   2133.0   2495.0  1.17
    300-1000    670    214074    308981    322497   1.04  31052.1   64577.0   59097.0  0.92   355328   573739  1.61  13925.3  15538.1  1.12
    >1000       228    216545    246653    289892   1.18   6345.8   51550.5   59408.2  1.15   283651   272968  0.96  30165.6  28676.6  0.95
    all        2973    528258    667187    722321   1.08  56487.2  139442.1  138202.3  0.99   767265  1087499  1.42  46702.2  47319.8  1.01
    over SRAM   210    142760    150500    183165   1.22   4077.3   31454.5   35319.8  1.12   173075   177008  1.02  18457.3  18341.5  0.99
    clear      2763    385498    516687    539156   1.04  52409.8  107987.5  102882.5  0.95   594190   910491  1.53  28245.0  28978.3  1.03

    clock nets: fitted against extracted
    <100        315      2340      2372      2117   0.89   2389.3     436.5     419.0  0.96      807    10940 13.56     93.4     95.2  1.02
    100-300      24      4609      4757      4862   1.02    381.7     875.3     879.3  1.00     1617     2647  1.64     56.5     50.9  0.90
    300-1000     71     36167     43863     44414   1.01   2920.6    8070.8    8141.8  1.01    14913    21129  1.42    703.5    698.4  0.99
    >1000        36     54329     62025     64697   1.04   1565.0   11412.6   11313.5  0.99    21089    25456  1.21   3059.7   3552.7  1.16
    all         446     97445    113018    116091   1.03   7256.6   20795.2   20753.6  1.00    38426    60171  1.57   3913.1   4397.1  1.12

The aggregate before and after is summarised in the following table
(extracted over estimated).

======================================= ========= ==========
Ratio, extracted over estimated         stock     proposed
======================================= ========= ==========
signal wire capacitance, 2,973 nets     1.20      0.99
signal Elmore delay, 2,973 nets         1.51      1.01
signal wire capacitance, over 1,000 um  1.40      1.15
clock wire capacitance, 446 nets        0.85      1.00
clock Elmore delay, 446 nets            1.85      1.12
wire capacitance, 107,721 nets          1.17      0.97
======================================= ========= ==========

Short nets are now estimated 15 to 18% too heavy and nets over 1,000 um
still 15% too light, because one value per unit length can't follow the
detour, which grows with length.

5. Slack
========

The worst setup slack in each reading is listed below (ns), with the
violation counts that the repair works from and the first endpoints of
the 20 worst under extraction.

.. code-block:: text

    worst setup slack (ns)        stock    fitted extracted
    design worst                 -0.755    -1.749    -2.341
    design total                  -73.2    -949.2    -543.7
    slew violations                  87      1523      2289
    capacitance violations            0         8        22
    u_slot_table.check_map[0      0.162    -1.095    -2.341
    u_slot_table.mapped[22]$     -0.681    -1.640    -1.925
    u_slot_table.completed[2     -0.606    -1.561    -1.860
    u_slot_table.mapped[19]$     -0.405    -1.386    -1.813
    u_slot_table.mapped[0]$_     -0.755    -1.749    -1.721
    u_slot_table.completed[2     -0.490    -1.400    -1.695

With the proposed values the 20 worst endpoints read 0.03 to 0.45 ns
better than extracted, and all but ``check_map[0]`` within 0.45 ns
(stock: 1.0 to 2.5 ns). The total negative slack now reads worse than
extracted (-949 against -544 ns), because the many short nets on the
near-critical paths are estimated too heavy.

The rest of the gap lies in a few nets whose pin box lies over an SRAM.
The macros block met1 to met4, so those nets are routed around them. As
a group the 210 such signal nets are routed 22% longer than their
Steiner trees and stay 12% heavier than the proposed estimate (the
other 2,763 nets 5% lighter), but single nets among them run at two to
five times their Steiner length, and no value per unit length can show
that. The 15 nets that exceed the fitted estimate most are all such
detours, 14 of them over an SRAM:

.. code-block:: text

    net                              load est load ref  Steiner   routed  Elm est  Elm ref  driver   box over SRAM
    _014310_                             76.1    346.3      344     1777     14.8    418.3  inv_2    yes
    net28030                            113.9    320.8      518     1688     36.7    238.4  buf_4    yes
    net34470                            117.8    293.3      522     1406     38.9    245.2  buf_4    yes
    _080012_                            230.8    406.2      981     2000    131.6    413.2  inv_8    yes
    net44115                             91.3    263.9      420     1292     23.8     96.4  buf_6    yes
    _014751_                            159.2    329.5      728     1588     41.0    240.8  inv_4    yes

``check_map[0]``'s worst extracted path runs through one of them, the
``nand2_2`` (``_138185_``) that drives 0.181 pF with 1.261 ns of delay.

6. Placed database
==================

``3_place.odb`` of R15, with ideal clocks as at placement, read as
follows with the stock and the proposed values (lengths are Steiner
lengths, since the database has no routes).

.. code-block:: text

    worst setup slack (ns)        stock    fitted
    design worst                 -0.696    -1.793
    design total                  -37.3    -905.9
    slew violations                  12      1133
    capacitance violations            1        25

    fitted estimate: 1477 signal nets over 150 fF, 189 over 1000 um of Steiner length

The placement repair of R15 closed the slew and capacitance limits on
the stock estimate, and the proposed values show 1,133 slew and 25
capacitance violations left on the same cells. Most of the 1,477 nets
over 150 fF are buffer nets with many loads (``buf_12`` driving 50 to 60
loads), well inside their drivers' limits. The 150 fF limit is the
plan's for the clock stems, and 189 nets are over 1,000 um.

A repair trial on the placed database in a scratch session (not
committed, and not written back) took the proposed values and the
following commands:

.. code-block:: text

    repair_design -max_wire_length 1000 -slew_margin 20 -cap_margin 20 -verbose
    repair_timing -setup -verbose

Its own lines:

.. code-block:: text

    [INFO RSZ-0034] Found 1450 slew violations.
    [INFO RSZ-0036] Found 73 capacitance violations.
    [INFO RSZ-0037] Found 102 long wires.
    [INFO RSZ-0039] Resized 1289 instances.
    [INFO RSZ-0038] Inserted 540 buffers in 581 nets.
    [INFO RSZ-0094] Found 1400 endpoints with setup violations.
    [INFO RSZ-0059] Removed 7 buffers.
    [INFO RSZ-0040] Inserted 24 buffers.
    [INFO RSZ-0051] Resized 142 instances: 142 up, 0 up match, 0 down, 0 VT

repair_design took 39 s and 0.4% of cell area, left 20 slew and no
capacitance violations, and moved the worst slack from -1.793 to
-1.964 ns (TNS -905.9 to -749.3 ns). ``repair_timing`` reached -1.226
ns within its first 220 moves and then went back and forth for 1,285 s
in all, ending at -1.209 ns (TNS -343.0 ns). The same repaired cells
read -0.503 ns (TNS -20.8 ns) with the stock values, which is what the
flow's repair would have reported, against -2.341 ns extracted on the
present route. The trial thus improves the fitted reading by 0.58 ns
(from -1.793 ns), and whether that holds after the route was not
checked.

7. Proposed settings
====================

The following changes are proposed for the flow. None is made in this
record.

- Wire values: a project file of layer parasitics that sources the
  platform's ``setRC.tcl`` and then sets the two ``set_wire_rc`` lines of
  section 4, named in ``flow/config.mk`` as ``LAYER_PARASITICS_FILE``.
  ORFS's ``load_design`` reads that file in place of ``setRC.tcl`` in
  global placement, resizing, the clock tree and global routing. The
  project's own ``pnr_timing.tcl``, ``clock_report.tcl`` and
  ``flow_reports.tcl`` source ``setRC.tcl`` themselves and would need
  the same file. ORFS's ``detail_place.tcl`` sources ``setRC.tcl``
  directly, which only affects its reports.
- Repair margins at placement: ``CAP_MARGIN = 20`` and ``SLEW_MARGIN =
  20`` in ``flow/config.mk``, for the 15% of wire capacitance that the
  proposed values still miss on nets over 1,000 um, with the rest left
  for the nets whose detour the estimate can't see.
- Wire length: ``repair_design -max_wire_length 1000`` in
  ``flow/scripts/place_repair.tcl``, ahead of ``repair_timing_helper``.
  This ORFS has no ``MAX_WIRE_LENGTH`` variable (``repair_design_helper``
  passes only the two margins and ``MATCH_CELL_FOOTPRINT``). At the
  proposed values 1,000 um of wire is 0.21 pF and about 0.25 pF once
  routed (detour 1.18), under a ``buf_4``'s 0.353 pF limit at the slow
  corner, and its own Elmore delay (r·c·L²/2) is 0.12 ns. The resizer's
  own buffering length at these values is 2,521 um.
- The SRAM detours need the route itself. The global-route repair in
  ``flow/scripts/grt_layers.tcl`` (margin -1.5 ns) sees them, and the
  placement estimate does not.

8. Not checked
==============

- No flow was run with the proposed values: no placement, tree or route
  was built with them, and their effect on the routed slack is not
  known. The repair trial of section 6 shows only what the estimate
  reads after repair.
- The fit rests on one design and one database (R15), at the slow
  corner only, with OpenRCX's extraction (``5_4_eco_before.spef``), not
  the sign-off command's per-corner SPEF.
- The clock values were not tried in the tree builder, whose balance
  rests on them.
- Global-route parasitics (``estimate_parasitics -global_routing``) were
  not compared, because the routed database holds no global route.
- The routed length is the centre line of the detailed route. It reads
  559.24 um on ``clknet_3_1_0_clk_context_tree_0``, where the global
  router's own report gives 560.24 um.
