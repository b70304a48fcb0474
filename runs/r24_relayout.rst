======================================================================
R24: layout of the RTL of 233618a with the routed repair on kept wires
======================================================================

Run R24 is ``make signoff`` on a clean clone of ``main`` with an empty
build folder in ``/var/cache``, started on 2026-12-27 at 14:30 on a
machine of 15 cores at 2.0 GHz. Its RTL is that of 233618a, as in R23:
the four mends of f5a0622 and 233618a. R23's build folder, with every
stage up to ``6_final.gds``, did not survive to this session, so R24
starts again from synthesis.

The clone was made at 461dfa6 and pulled to each of the commits below
(the last, 6a15908, at 19:45); none of them changes an input of a stage
before the routed repair, so the stages up to ``5_3_fillcell.odb`` are
those of 461dfa6 (and of R23, whose inputs were the same). The first command was ``make flow-place FLOW_CORES=7 &&
make pnr-input && make pnr-drt``, and ``make signoff`` follows it in the
same clone.

1. What differs from R23
========================

The routed repair (``flow/scripts/eco.tcl``, ``eco_route.tcl``):

- ee97d85: nets that the repair makes or changes are timed on the global
  route, not on the Liberty wire load (trial R23e).
- 781eff2: only the nets that the repair touched lose their wires; every
  other net keeps the wires of the first detailed route. R23 removed
  every signal wire (119,303 nets) and routed the whole design again
  (2 h 32 min). Up to five antenna rounds follow instead of three.
- a17a217: the extraction of each corner runs in a process of its own
  (``eco_extract.tcl``), and the repair reads its SPEF.
- 85a9f19: wires that ``repair_antennas`` makes from the global route
  for nets without wires are removed again before the detailed route.

The last two follow from the trials of section 2. Later, during the run:

- a791c62: a second pass of the repair and route on the first pass's
  routed database, before the antenna rounds (section 7).
- 7106548: ``eco_pass.tcl`` lays the global route again before the
  second pass.
- 6a15908: ``eco.tcl`` ends and starts the incremental route again on
  RSZ-0074 and runs the repair once more.

2. Trials on the stock gcd design
=================================

R14b, R14c and R15b had tried a routed repair that keeps the unchanged
nets' wires; each stopped on DRT-1010 at wires the router had written,
or laid new wires against wires it did not track (``r15b_incremental_eco``).
R23's antenna rounds, on the other hand, routed changed nets among kept
wires to 0 violations. The difference was looked for on the stock gcd
design of OpenROAD-flow-scripts (sky130hd, 543 instances), routed by the
flow's ``make route`` on 4 threads. Each script, in ``r24_trials/``,
reads its ``5_3_fillcell.odb``, takes out the filler cells, and routes on
2 threads:

.. code-block:: text

    script                            what it does before detailed_route                 result
    extract_in_session.tcl EXTRACT=0  wires of 50 of 504 nets removed                    4 passes: 50, 10, 9, 0 violations
    extract_in_session.tcl EXTRACT=1  extract_parasitics and write_spef, then the same   stops at once: DRT-1010 on net resp_msg[3]
    moved_cells.tcl                   check_antennas; incremental global route around    4 passes: 215, 83, 69, 0; antenna 0
                                      18 cells moved by two sites; detailed_placement
    antenna_guide_wires.tcl           wires of 50 nets removed, repair_antennas          41 of the 50 nets have wires after it
                                      (1 iteration, 30%)                                 (0 violations found, no diode)
    antenna_guide_wires_kept.tcl      as above, those wires left                         stops: DRT-1231, pin _119_/_230_/Y
    antenna_guide_wires_removed.tcl   as above, those 41 wires removed again             4 passes: 50, 10, 9, 0
    eco_order.tcl, then               eco.tcl's order: incremental global route, 18      4 passes: 215, 83, 69, 0; antenna 0
    eco_order_route.tcl               cells moved, antenna repair with placed cells
                                      locked, 97 guide-made wires removed, database
                                      written; route in a new process

So an extraction in the session that then routes on kept wires stops the
router (R14b and R15b extracted in that session), and ``repair_antennas``
leaves wires made from the global route on nets that had none once other
nets have detailed wires (R15b's own diagnosis of R14c). The routed
repair now avoids both. A second ``repair_antennas`` iteration would give
such wires to the nets whose wires the first removed for a diode as well,
so ``eco.tcl`` runs one. Whether the router also converges on R24's
design, with about 1,600 changed cells among 105,000, is what the route
stage of section 4 shows.

3. Stages
=========

Times from the stage logs (ORFS's elapsed seconds where it gives them).
Every stage up to ``5_3_fillcell.odb`` gave R23's figures: the same cell
count, the same repair counts at global route, the same antenna diodes,
and the same detailed route to the micron and the via.

.. code-block:: text

    stage                       time        result
    synthesis                   2 min 31    104,885 cells (R23: 104,885)
    floorplan                   1 min 19
    global placement            26 min      (3_3_place_gp 1,559 s)
    placement repair            4 min 54
    detailed placement          3 min 29    3_place.odb at 15:09
    clock tree                  21 min 17   1,238 delay cells after the balance; repair to 0.000 ns,
                                            hold +0.03 ns (placement estimates)
    global route                21 min 38   334 slew and 85 capacitance misses, 614 buffers on 222 nets;
                                            4 setup endpoints; 6 hold buffers; antenna repair left 13
                                            nets over the ratio (R23: 13); 5_1_grt.odb at 15:52
    detailed route              43 min 46   17 passes to 0 violations, 9,272,045 um of wire, 1,091,205
                                            vias (R23: the same); 5_3_fillcell.odb at 16:36
    routed repair               19 min 46   extraction 3 min, repair 17 min (section 4);
                                            5_4_1_eco_repair.odb at 16:56
    route stage (round 0)       1 h 33 min  3,420 nets without wires routed among 119,490 that kept
                                            theirs: 29 passes to 0 violations, 9,163,096 um of wire,
                                            1,099,109 vias; 75 nets over the antenna ratio;
                                            5_4_2_eco_route.odb at 18:30 (section 5)

4. Routed repair
================

``eco.txt`` of R24 beside R23's. Up to the detour chains the two are the
same line for line; R24's repair times the nets that it makes on the
global route (ee97d85), as trial R23e did, and then keeps every wire that
it does not touch.

.. code-block:: text

    step                                          R23                        R24
    setup at ss, routed database                  -1.949 ns, TNS -223.636    -1.949 ns, TNS -223.636
    hold at ff, routed database                   +0.015 ns                  +0.015 ns
    slew, capacitance violations                  711, 25                    711, 25
    detour chains                                 86; 408 buffers and 627    86; 408 buffers and 627
                                                  diodes out, 22 laid        diodes out, 22 laid
                                                  straight                   straight
    chain heads given a delay cell                11                         11
    SRAM outputs buffered                         16                         16
    clock delay cells added by the balance        306                        306
    after the balance                             -1.336 ns at ss            -1.336 ns, TNS -217.209;
                                                                             587 slew, 4 capacitance
    after repair_design                           -1.311 ns; 245 slew,       -1.271 ns, TNS -70.151;
                                                  15 capacitance             20 slew, 0 capacitance
    after setup repair                            +0.047 ns at ss, TNS 0     +0.047 ns at ss, TNS 0
    after hold repair                             hold +0.051 ns at ff       hold +0.050 ns at ff;
                                                                             setup tt +2.685, ff +3.712
    cells new, resized or moved                   1,634; 2,448 nets          1,623; 2,298 nets
    wires removed                                 119,303 (every signal      89 by the script; the
                                                  net)                       incremental global route
                                                                             removed the touched nets'
                                                                             wires itself
    antenna repair on the global route            31 diodes                  780 violations (the kept
                                                                             wires judged as laid),
                                                                             1,338 diodes; 2,200 wires
                                                                             made from the global route
                                                                             removed again
    nets left without wires for the route         every signal net           3,420 (119,490 keep theirs)

5. Route stage
==============

The route of the repaired design (``eco_route.tcl``, round 0, 12
threads) started at 16:57 from 3,420 nets without wires. It did not stop
on DRT-1010 or DRT-1231, and its violations fell pass by pass:

.. code-block:: text

    passes 0 to 7     45,090  17,001  15,202  8,426  6,205  4,412  3,436  3,034
    passes 8 to 15    2,528  1,825  947  486  276  252  214  161
    passes 16 to 28   149  273  113  82  41  33  27  27  27  27  23  23  0

Passes 0 to 9 took about 40 minutes; from pass 10 on each took 6 to 8
minutes with little parallel work, on a cluster of met1 and met2 shorts
and spacing violations: of the 161 in the pass 15 report (106 shorts, 55
spacing; 124 on met1, 37 on met2), all lay within x 1,600 to 2,300 um
and y 300 to 600 um, and 140 within x 2,100 to 2,300 and y 300 to 500. The whole route took 1 h 32 min 11 s (R23's
route of every signal net: 2 h 32 min, 17 passes). After it, 75 nets
were over the antenna ratio (R23: 282).

6. Timing of the first pass's route
===================================

While the first antenna round ran, ``signoff run --only
parasitics,corners,slack,clocks,electrical -D stage=5_4_2_eco_route -j 2``
judged the route stage's database with its own ``--out`` folder (11 min,
18:42 to 18:53). It is no sign-off (SIGNOFF PARTIAL): the antenna rounds
and the filler cells were still to come.

.. code-block:: text

    check        result on 5_4_2_eco_route.odb (R24)          R23, same stage          R21, whole run
    parasitics   pass, 3 of 3                                pass                     pass
    corners      pass, 12 of 12                              pass                     pass
    clocks       pass, 22 of 22                              pass, 22 of 22           pass
    slack        setup func at ss -0.484 ns, 158 of 26,559   -3.353 ns, 195 of        -4.239 ns, 14 of
                 endpoints, -20.46 ns in all (worst          26,556, -442.1 ns        26,536, -8.414 ns
                 u_slot_table.p_index[1][2] to c_column[1][6]);
                 setup tt +2.750 ns, shift at ss +0.245 ns;
                 hold met, worst +0.0016 ns at ff (func and
                 shift, u_ingress_can queue to u_slot_table
                 word_map scan input)
    electrical   slew over the limit on 74 pins at ss, 35 at   298 at ss                213 at ss, 144 at
                 tt, 34 at ff (worst u_route_table.u_sram/                             tt, 107 at ff
                 addr0[6], 3.826 ns at ss); capacitance over
                 the limit on 1 pin at ss and tt (bank 3
                 dout1[7], 31.51 fF against 27.56), 0 at ff   5 at ss                  8, 4, 1

The first pass's own estimate after its repair was +0.047 ns at ss, and
the second pass's extraction of this database (``eco.txt`` of the second
pass) reads the same -0.484 ns, TNS -20.460 ns, 74 slew and 1
capacitance misses as sign-off. So the extraction and the timing agree;
what moved the slack is the route of the 3,420 nets (1,338 antenna diodes among
them), which the repair
had timed on the global route.

The project's clock report on the same database with that run's SPEF of
each corner (``flow/scripts/clock_report.tcl``, 20 passed, 4 failed):

.. code-block:: text

    figure                        R24, 5_4_2_eco_route   R23, 6_final   R21, 6_final   target
    core_clk early, ss            3.224 ns               3.214 ns       3.224 ns       at least 3.2
    core_clk late, ss             3.926 ns (context;     3.893 ns       3.865 ns       at most 3.8
                                  egress 3.873)
    core_clk skew, ss / ff        0.702 / 0.332 ns       0.679 / 0.334  0.641 / 0.286  at most 0.6
    can_clk, hclk late, ss        1.940, 0.956 ns        1.941, 0.960   1.909, 1.238   at most 3.0
    flops behind a regional gate  96.0% (11,923 of       96.0%          96.0%          at least 85%
                                  12,415)

The context region's nominal latencies run from 3.494 to 3.739 ns at ss
against the balance's ceiling of 3.62 ns. The balance only adds delay in
front of early stems, so it cannot pull a late group in.

7. Second pass of the routed repair
===================================

Commit a791c62 adds a second pass of the repair and route on the first
pass's routed database, before the antenna rounds (``flow/pnr.mk``, work
folder ``build/pnr/eco2``). The first pass's scripts and commands did
not change, so ``make signoff`` in the clone, restarted at 19:01 after
the first pass's antenna round 1 was stopped, kept every stage up to
``5_4_2_eco_route.odb`` by its key. ``eco_pass.tcl`` renamed the first
pass's 11 chain-head delay cells and 16 SRAM output buffers and their
nets (54 objects) in 5 s.

The second pass's ``eco.txt`` up to its stop:

.. code-block:: text

    routed database, extracted parasitics    setup ss -0.484 ns, TNS -20.460; hold ff +0.002 ns;
                                             74 slew, 1 capacitance violations
    detour chains                            20 (all longer than 150 um), 132 diodes off their nets,
                                             5 buffers laid on a straight line
    chain heads, SRAM outputs                11 delay cells, 1 buffer (bank 3 dout1[7])
    clock balance                            relief took out 109 delay cells, the balance added 283;
                                             after it -0.490 ns at ss, TNS -20.246; 74 slew, 0
                                             capacitance

At 19:13 ``repair_design`` stopped the stage:

.. code-block:: text

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'split/X' and
                     net 'net47751' at grid (2618550, 1825050): found route to 3 pins, expected 4

``net47751`` is driven by a ``buf_6`` named ``split`` that the first
pass's repair made, and drives four loads, among them the ``buf_6``
``place27245`` beside it. The resizer estimates a net it changes from the
global route in memory, and a net whose pins moved keeps the route of
its old pins until the incremental route ends.

- Commit 7106548 made ``eco_pass.tcl`` lay the global route again for the
  whole design (6 s; every one of 121,936 wired nets kept its wire, as a
  gcd trial, ``global_route_again.tcl``, had shown). The second pass,
  started again at 19:27, stopped at 19:44 on the same error at the same
  net, so the route in memory, not the guides of the database, is what
  the resizer reads.
- Commit 6a15908 makes ``eco.tcl`` end and start the incremental route
  again on RSZ-0074, read the estimate and the extraction again, and run
  the repair once more. Since ``eco.tcl`` is an input of the first pass's
  repair stage, ``make signoff``, started again at 19:45, runs that stage
  again; its database before was
  ``1d2d912411be647fc210b6a2f4080b1ae55cf18acf444d6889569955dc603562``
  (sha256), and the first pass's route stage is kept only if the new one
  is the same. Beside it, ``eco.tcl`` of 6a15908 ran in a scratch work
  folder on a copy of the second pass's prepared database and SPEF
  (4 threads).

Results at 20:07:

- The scratch run of the second pass stopped on RSZ-0074 three times:
  at ``net47751`` (attempt 1), then twice at ``net46948``, driven by the
  wire buffer ``wire46960`` (``found route to 1 pins, expected 2``),
  after which the script gave up as written. Ending the incremental route
  lays again only the nets whose pins changed, and ``net46948``'s did not,
  so the global route in memory of some unchanged nets does not reach
  their pins. The second pass therefore has no result yet; a global route
  in memory that reaches every pin of every net it estimates is still to
  be found (the guides' own coverage of the pins was the same before and
  after ``eco_pass.tcl``'s global route, by a check of every pin's centre
  against the net's guide boxes: 15,103 of 121,936 nets with a pin
  outside every box on both, so that test does not decide it either).
  The guides that the database holds for both nets include li1 boxes
  and met1 spans beside the pins (``net46948``: 12 boxes, 3 of them on
  li1, for a ``buf_16`` driving a ``buf_12`` and a diode 430 um away),
  the shapes of guides that the detailed router has patched for pin
  access, not those of a global route on met1 to met4. Whether clearing
  every guide before ``eco_pass.tcl``'s global route gives every net a
  global route that reaches its pins has not been tried.
- The first pass's repair stage, run again with the eco.tcl of 6a15908
  (16 min), wrote an ``eco.txt`` equal line for line to the first one,
  but a database that differs in its bytes
  (``2583db25456d57f94a475edf3dc8bfcc92201bee6b6972230aa2edbb0e3959f8``),
  so its route stage started again at 20:01. The stages' keys follow the
  content of a database, and this stage's database is not reproduced byte
  for byte; a change to ``eco.tcl`` therefore costs the route stage too.

8. Antenna rounds
=================

The first pass's antenna round 1 (75 nets over the ratio, 18:30 to
19:00) was stopped in its detailed route at 1 violation after 26 passes,
when the second pass took its place; the antenna rounds now follow the
second pass.

9. Not run yet
==============

The route of the first pass's repair again (started at 20:01, stopped
unfinished), the second pass (which stops on RSZ-0074),
the antenna rounds, the filler cells, the final steps, the GDS, the
whole sign-off run, the project's own checks, ``clock-report-case`` and
the hand-off views. ``make signoff`` in the same clone goes on from the
first pass's route stage while the build folder is kept.
