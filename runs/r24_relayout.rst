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

Times from the stage logs.

.. code-block:: text

    stage                       time        result
    synthesis                               104,885 cells (R23: 104,885)

4. Routed repair
================

Not run yet.

5. Not run yet
==============

Everything after the stages listed in section 3.
