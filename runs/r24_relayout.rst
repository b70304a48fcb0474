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
while its flow was still in synthesis or placement; none of them changes
an input of a stage before the routed repair, so the stages up to
``5_3_fillcell.odb`` are those of 461dfa6 (and of R23, whose inputs
were the same). The first command was ``make flow-place FLOW_CORES=7 &&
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

The last two follow from the trials of section 2.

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

6. Antenna rounds
=================

Round 1 started at 18:30.

7. Not run yet
==============

Everything after the stages listed in section 3.
