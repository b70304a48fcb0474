=====================================================================
R15b: routed-database repair with the unchanged nets' wires kept
=====================================================================

Run R15b is the routed-database repair (``flow/scripts/eco.tcl``) on
R15's ``5_3_fillcell.odb``, in a separate work folder, with 6 threads
(``make pnr-eco PNR_WORK=... PNR_ORFS_12='$(PNR_ORFS) NUM_CORES=6'``).
The script was changed so that only the nets that the repair touched
lose their wires, and the detailed router was to keep every other net.
The installed router did not keep them. The stage failed as it must,
wrote no ``5_4_eco.odb``, and ``eco.tcl`` stays as it was in R15 (full
reroute). The trial script is not committed.

1. Why
======

In R15 the stage's own estimate after the repair was -1.192 ns at ss,
and the sign-off run read -2.331 ns after the stage's full reroute
(105,625 nets, 48 min 51 s of detailed route on 12 threads, 64 minutes
for the stage). Keeping the wires of unchanged nets was meant to make the
estimate hold and to shorten the stage.

2. Changes tried
================

The trial script differed from R15's in the following steps.

- ``estimate_parasitics -global_routing`` after ``global_route
  -start_incremental``, then the extracted SPEF read again for every
  corner. In R15 the resizer had no estimate of its own (``EST-0027 no
  estimated parasitics. Using wire load models``), and the Liberty
  ``Small`` wire load gives about 0.3 fF to a two-pin net, so the changed
  nets were timed as bare pins.
- One ``detailed_placement`` with every cell locked before the first
  ``insert_buffer``. With the global-route estimate, ``insert_buffer``
  legalises its cell and stopped on SIGFPE in
  ``dpl::Opendp::pointOffMacro`` while the placer had no grid.
- Orientation added to the snapshot of cells, and only touched nets (pins
  changed, cells new, resized or moved) left without wires.
- No ``repair_antennas`` before the detailed route (see section 3).
- A retry of the detailed route on DRT-1231 and DRT-1010, which removes
  the named nets' wires, and then the wires of every net with an
  extension point (1,650 nets).
- Extraction after the route with the platform's RCX rules, and the
  antenna count from ``check_antennas``.

3. Diagnosis of R14c
====================

A session on R15's routed database removed the wires of five nets and
ran ``repair_antennas -iterations 1 -ratio_margin 30``:

.. code-block:: text

    wired nets before repair_antennas: 108475
    [INFO GRT-0012] Found 829 antenna violations.
    [INFO GRT-0015] Inserted 1422 diodes.
    wired nets after repair_antennas: 107651
    victim _005865_ ... type ROUTED      (all five nets)

Once any net has a detailed wire, the repair works on detailed wires. It
gives wires made from the guides to the nets that have none and leaves
them in the database as ROUTED, and it removes the wires of the nets
that it gives a diode. R14c repaired antennas in that state, so its
router read guide-shaped wires as routing. R15b left the repair out,
and its router still ended its first pass with 1.75 million violations
(section 4), so the guide-shaped wires are not the whole cause.

4. Results
==========

The repair itself ran as planned. The figures below are the stage's own
report (``eco.txt``), with the extracted wires for unchanged nets and
global-route estimates for changed ones.

.. code-block:: text

    step               setup ss (ns)  TNS ss (ns)  hold ss / tt / ff (ns)   slew / cap violations
    routed (R15)       -2.341         -543.7       +0.273 / +0.017 / -0.056  2,289 / 22
    repair_design      -1.922         -529.9       +0.273 / +0.017 / -0.056     41 / 3
    setup repair       -1.221         -298.0       +0.273 / +0.017 / -0.056     41 / 3
    hold repair        -1.221         -298.0       +0.314 / +0.131 / +0.051     41 / 3

It buffered 11 chain heads and 13 SRAM outputs, and 1,202 cells were
new, resized or moved (3,017 nets touched). The incremental global route
removed the wires of 3,461 nets itself, every touched net among them.

The detailed route stopped three times on DRT-1010, on nets that the
repair had not touched, each time about a fifth of the way into its first
pass:

.. code-block:: text

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(189.29, 1012.69)
                     end=(197.11, 1013.03), layer met2 on net _057986_
    detailed route touched, attempt 1 stopped (DRT-1010): wires removed from 115 more nets
    detailed route touched, attempt 2 stopped (DRT-1010): wires removed from 59 more nets

With the wires of every net that has an extension point removed as well
(5,111 nets to route), the router ran:

.. code-block:: text

    [INFO DRT-0199]   Number of violations = 1746834.   pass 0, 12 min 45 s
    [INFO DRT-0199]   Number of violations = 1713065.   pass 1, 11 min 08 s
    [INFO DRT-0199]   Number of violations = 1707515.   pass 2, 11 min 12 s
        Completing 100% with 10679 violations.           pass 3, 34 min 51 s
    Error: _000036_ 1 pin not visited #guides = 4       (16,855 such lines)
    [ERROR DRT-0206] checkConnectivity error.

Pass 0 had 992,699 met2 shorts and 263,610 met2 spacing violations. In
passes 0 to 2 the router leaves nets with wires alone, so the routed
nets were laid against wires that it does not keep track of. Pass 3 rips
up by violation and then left pins unconnected on 16,855 nets.

The following table compares the stage with R15's.

=========================== ============================= ============================
Figure                      R15 (full reroute)            R15b (wires kept)
=========================== ============================= ============================
Threads                     12                            6
Stage time                  64 min                        86 min 32 s, failed
Detailed route              48 min 51 s                   70 min, stopped (DRT-0206)
Violations after the route  0                             10,679, and 16,855 nets open
Peak memory                 11.9 GB (router)              13.2 GB (stage)
Estimate at ss after repair -1.192 ns (wire load)         -1.221 ns (global route)
Extracted after the route   not read (sign-off -2.331 ns) not reached
Nets over the antenna ratio 349                           not reached
=========================== ============================= ============================

5. Not done
===========

The comparison of the repair's estimate with an extraction of the new
route was not made, since no route was completed, and no antenna count or
setup and hold after a route exist for R15b. The global-route estimate
was not tried with R15's full reroute. A post-route antenna round
(diodes, then the diode nets routed again) was written but not run.
Holding the unchanged nets would need another way: the sign-off notes
describe making the held nets special in a session read from the DEF and
routing the changed nets alone.
